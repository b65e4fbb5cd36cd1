# ============================================================================
# apply.tcl: metal-only ECO of the final database from a plan
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
if {![info exists ::env(STAGE_DIR)]} {
    set ::env(STAGE_DIR) build/${design}_eco
}
source flow/dpi_classifier/backend.tcl
if {[file normalize $stage_dir] eq [file normalize $build_dir]} {
    error "apply.tcl: STAGE_DIR must not be $build_dir, which holds the base database"
}

set base_db      [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build_dir/6_final.odb"}]
set eco_plan     [expr {[info exists ::env(ECO_PLAN)] ? $::env(ECO_PLAN) : "$stage_dir/eco_plan.tcl"}]
set eco_report   $report_dir/eco_route.rpt
set drc_report   $report_dir/eco_drc.rpt
set reroute_file $stage_dir/eco_reroute.txt

set_thread_count $threads
set ::start [clock seconds]
file mkdir $report_dir $run_dir
file delete $final_db $final_def $final_netlist $drc_report
read_stage $base_db
read_built_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Global-route capacity as the route stage set it
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Wires, vias and fill change only on the signal routing layers
set bottom_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_level    [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set eco_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} {
        lappend eco_layers [$layer getName]
    }
}

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set state {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend state [$wire getOpcode $index] [$wire getData $index]
    }
    return $state
}

proc fill_counts {} {
    global block
    set counts {}
    foreach fill [$block getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    return $counts
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set wires_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set wires_before [$net getName] [wire_state $net]
    }
}
set fill_before [fill_counts]

# ----------------------------------------------------------------------------
# Plan commands
# ----------------------------------------------------------------------------
# Names are the database's, with escaped brackets; a name given without the
# escapes is tried with them.
set eco_nets     {}
set eco_commands 0

proc eco_escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_iterm {inst_name pin_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [eco_escaped $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "eco plan: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco plan: $inst_name has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "eco plan: $inst_name/$pin_name is a supply pin"
    }
    return $iterm
}

# Spare cells and their tie nets are do-not-touch, which odb enforces on
# every connect and disconnect (ODB-0370). The mark is lifted for the one
# change and set again, so that no later repair touches a used spare.
proc eco_untouched {objects body} {
    set marked {}
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch false
            lappend marked $object
        }
    }
    set failed [catch {uplevel 1 $body} message]
    foreach object $marked {
        $object setDoNotTouch true
    }
    if {$failed} {
        error $message
    }
}

proc eco_create_net {name} {
    global block eco_nets eco_commands
    if {![string match eco_* $name]} {
        error "eco plan: new net $name does not start with eco_"
    }
    if {[$block findNet $name] ne "NULL"} {
        error "eco plan: net $name exists"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set eco_nets $name $net
    incr eco_commands
}

proc eco_disconnect {inst_name pin_name} {
    global eco_nets eco_commands
    set iterm [eco_iterm $inst_name $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco plan: $inst_name/$pin_name is not connected"
    }
    eco_untouched [list [$iterm getInst] $net] {
        $iterm disconnect
    }
    dict set eco_nets [$net getName] $net
    incr eco_commands
}

# A pin must be disconnected before it joins a net, so that a plan never
# moves a pin off a net without saying so.
proc eco_connect {inst_name pin_name net_name} {
    global block eco_nets eco_commands
    set iterm [eco_iterm $inst_name $pin_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [eco_escaped $net_name]]
    }
    if {$net eq "NULL"} {
        error "eco plan: no net $net_name"
    }
    if {[$net isSpecial]} {
        error "eco plan: $net_name is a supply net"
    }
    if {[$iterm getNet] ne "NULL"} {
        error "eco plan: $inst_name/$pin_name is still on [[$iterm getNet] getName]"
    }
    eco_untouched [list [$iterm getInst] $net] {
        $iterm connect $net
    }
    dict set eco_nets [$net getName] $net
    incr eco_commands
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The incremental router must be started before the first pin changes, so
# that it marks the nets that the plan touches.
global_route -start_incremental
puts "eco: plan $eco_plan"
source $eco_plan
puts "eco: $eco_commands plan commands, [dict size $eco_nets] nets changed"
if {![dict size $eco_nets]} {
    error "apply.tcl: $eco_plan changes no net"
}

set cells_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        lappend cells_changed $name
    }
}
if {[llength $cells_changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "apply.tcl: the plan added, removed, moved or changed cells: [lrange $cells_changed 0 9]"
}

# Drivers and loads of each changed net, for the report
proc net_terms {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    return [list $drivers $loads]
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# Nets, or cells with every net, that an earlier attempt wrote down when a
# pin lost its access point (see the detailed route below)
set rerouted $eco_nets
set retry_nets {}
proc retry_net {net} {
    global rerouted retry_nets
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
        dict set retry_nets [$net getName] 1
    }
}

# A pin via that an earlier attempt left with its li1 pad past its pin
# (li1 pads below) is written down as "cut NET X Y VIA": that attempt's
# route reroutes the net with an obstruction on the via's cut there, taken
# out again after the route.
set cut_blocks {}
set cut_lines 0
if {[file exists $reroute_file]} {
    set stream [open $reroute_file]
    foreach line [split [string trim [read $stream]] \n] {
        lassign [regexp -all -inline {\S+} $line] kind name x y via_name
        if {$kind eq "net" && [$block findNet $name] ne "NULL"} {
            retry_net [$block findNet $name]
        } elseif {$kind eq "cut" && [$block findNet $name] ne "NULL"
                  && [string is integer -strict $x] && [string is integer -strict $y]
                  && [$tech findVia $via_name] ne "NULL"} {
            retry_net [$block findNet $name]
            incr cut_lines
            foreach box [[$tech findVia $via_name] getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    lappend cut_blocks [odb::dbObstruction_create $block $layer \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } elseif {$kind eq "cell" && [$block findInst $name] ne "NULL"} {
            foreach iterm [[$block findInst $name] getITerms] {
                retry_net [$iterm getNet]
            }
        } else {
            error "apply.tcl: '$line' of $reroute_file names nothing in $base_db"
        }
    }
    close $stream
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        eco_untouched [list $net] {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [dict size $rerouted] nets lose their wires"

# ----------------------------------------------------------------------------
# Metal fill on the routing layers
# ----------------------------------------------------------------------------
# The detailed router does not see metal fill. In a trial with the fill left
# in, the two long nets of the trial plan ran through 190 fill shapes and
# the router reported no violation. The fill on the routing layers is
# therefore taken out and laid again after the route, and met5 keeps the
# base's fill.
set fill_removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $eco_layers} {
        odb::dbFill_destroy $fill
        incr fill_removed
    }
}
puts "eco: $fill_removed fill shapes removed on $eco_layers"

# ----------------------------------------------------------------------------
# Guides of the plan's nets
# ----------------------------------------------------------------------------
# The incremental global route sent the trial's long nets around the SRAM pin
# band, at 1.5 to 2.5 times their pins' spanning length (_02364_: 308 um),
# which the x1 drivers could not take. Each net of the plan is therefore
# guided along the rectilinear spanning tree of its pins instead. An edge
# gets the gcells of its bounding box and one more on each side, on met1 to
# met4, so that the detailed router may take any near-monotone path.
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    return $points
}

proc spanning_edges {points} {
    set edges {}
    set nearest {}
    lassign [lindex $points 0] x0 y0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index] x y
        dict set nearest $index [list [expr {abs($x - $x0) + abs($y - $y0)}] 0]
    }
    while {[dict size $nearest]} {
        set best ""
        dict for {index entry} $nearest {
            if {$best eq "" || [lindex $entry 0] < [lindex [dict get $nearest $best] 0]} {
                set best $index
            }
        }
        lappend edges [list [lindex [dict get $nearest $best] 1] $best]
        dict unset nearest $best
        lassign [lindex $points $best] bx by
        dict for {index entry} $nearest {
            lassign [lindex $points $index] x y
            set length [expr {abs($x - $bx) + abs($y - $by)}]
            if {$length < [lindex $entry 0]} {
                dict set nearest $index [list $length $best]
            }
        }
    }
    return $edges
}

proc gcell_span {lines low high} {
    set first [expr {max(0, [lsearch -bisect -integer $lines $low] - 1)}]
    set last  [expr {min([llength $lines] - 1, [lsearch -bisect -integer $lines $high] + 2)}]
    return [list [lindex $lines $first] [lindex $lines $last]]
}

proc guide_spanning_tree {net} {
    global block tech signal_layers
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
    set top    [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
    set points [pin_points $net]
    if {[llength $points] < 2} {
        return 0
    }
    $net clearGuides
    foreach edge [spanning_edges $points] {
        lassign [lindex $points [lindex $edge 0]] x1 y1
        lassign [lindex $points [lindex $edge 1]] x2 y2
        lassign [gcell_span $xs [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] lx ux
        lassign [gcell_span $ys [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] ly uy
        set box [odb::new_Rect $lx $ly $ux $uy]
        for {set level $bottom} {$level <= $top} {incr level} {
            set layer [$tech findRoutingLayer $level]
            odb::dbGuide_create $net $layer $layer $box 0
            if {$level < $top} {
                odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$level + 1}]] $box 0
            }
        }
    }
    return 1
}

proc guide_nets {names} {
    global block
    set guided 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            incr guided [guide_spanning_tree $net]
        }
    }
    return $guided
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental
elapsed "global route"
puts "eco: [guide_nets [dict keys $eco_nets]] plan nets guided along their spanning trees"

# A router stop on a pin without access point (DRT-1231) ends the attempt.
# The net on that pin is written down, and the next attempt, from the base
# database again, reroutes it too. Should that pin stop the route again,
# every cell on the net is written down, so that all their nets are
# rerouted, as the base ECO stage does. A second route in the same session
# does not recover (the base ECO stage left 1,025 violations that way). On
# release 1.2's final database the first attempt stops at RESET_B of
# ahb_hrdata[0], and the second, with that reset net (net3521) alone added,
# routes clean; the cell-wide retry would have rerouted some 70 nets.
proc route_changed {} {
    global block drc_report eco_report reroute_file retry_nets
    utl::teeStringBegin
    set stopped [catch {
        detailed_route \
            -output_drc $drc_report \
            -or_seed    42 \
            -verbose    1
    } message]
    set route_log [utl::teeStringEnd]
    elapsed "detailed route"
    if {!$stopped} {
        return
    }
    if {![regexp {Pin (\S+)/([^/ ]+) does not have access point} $route_log -> inst_name pin_name]} {
        error "apply.tcl: detailed route stopped: $message"
    }
    set net "NULL"
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
    }
    if {$net ne "NULL" && ![dict exists $retry_nets [$net getName]]} {
        set lines [list "net [$net getName]"]
        set scope "its $pin_name net"
    } else {
        set lines [list "cell $inst_name"]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                lappend lines "cell [[$iterm getInst] getName]"
            }
        }
        set scope "every net of the cells on its $pin_name net"
    }
    set stream [open $reroute_file a]
    puts $stream [join [lsort -unique $lines] \n]
    close $stream
    set stream [open $eco_report w]
    puts $stream "detailed route stopped ([lindex [split $message \n] 0]) at $inst_name/$pin_name,\
        the next attempt reroutes $scope"
    close $stream
    puts "eco: detailed route stopped at $inst_name/$pin_name, see $eco_report"
    exit 0
}
route_changed
foreach obstruction $cut_blocks {
    odb::dbObstruction_destroy $obstruction
}
if {[llength $cut_blocks]} {
    puts "eco: [llength $cut_blocks] via cut obstructions taken out after the route"
}

# Nets that the router changed besides those it was given: it may rip up
# and reroute neighbours to make room
proc moved_nets {} {
    global block rerouted wires_before
    set moved {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $rerouted $name]} continue
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_state $net]} {
            lappend moved $name
        }
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------
# No diode may be added. A changed net that breaks the antenna rule is
# routed again with its long met1 and met2 runs moved up in its guides, so
# that the gate sees the long metal only once the driver's diffusion is on
# the net. In the trial plan, spare_ahb_19/A hung on 420 um of met2 (side
# area ratio 586 against 400); on met4 the net passed.
proc promote_guides {net span} {
    global block tech
    set grid [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set upper(H) [$tech findLayer met3]
    set upper(V) [$tech findLayer met4]
    set guides {}
    set promoted 0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set via   [$guide getViaLayer]
        set box   [$guide getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
        set level [$layer getRoutingLevel]
        set direction [expr {$ux - $lx > $uy - $ly ? "H" : "V"}]
        if {$layer ne $via || $level ni {2 3}
            || max($ux - $lx, $uy - $ly) < $span * $gcell} {
            lappend guides [list $layer $via $lx $ly $ux $uy [$guide isCongested]]
            continue
        }
        set target $upper($direction)
        lappend guides [list $target $target $lx $ly $ux $uy 0]
        if {$direction eq "H"} {
            set ends [list [list $lx $ly [expr {$lx + $gcell}] $uy] [list [expr {$ux - $gcell}] $ly $ux $uy]]
        } else {
            set ends [list [list $lx $ly $ux [expr {$ly + $gcell}]] [list $lx [expr {$uy - $gcell}] $ux $uy]]
        }
        foreach end $ends {
            for {set step $level} {$step < [$target getRoutingLevel]} {incr step} {
                lappend guides [list [$tech findRoutingLayer $step] \
                    [$tech findRoutingLayer [expr {$step + 1}]] {*}$end 0]
            }
        }
        incr promoted
    }
    if {$promoted} {
        $net clearGuides
        foreach entry $guides {
            lassign $entry layer via lx ly ux uy congested
            odb::dbGuide_create $net $layer $via [odb::new_Rect $lx $ly $ux $uy] $congested
        }
    }
    return $promoted
}

proc antenna_violations {names} {
    return [lmap name $names {expr {[check_antennas -net $name] ? $name : [continue]}}]
}

# Runs of 8 gcells (55 um) and longer first, then of 4
set antenna_log {}
foreach span {8 4} {
    set violating [antenna_violations [concat [dict keys $rerouted] [moved_nets]]]
    if {![llength $violating]} break
    set promoted 0
    foreach name $violating {
        set net [$block findNet $name]
        incr promoted [promote_guides $net $span]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            eco_untouched [list $net] {
                odb::dbWire_destroy $wire
            }
        }
        dict set rerouted $name $net
    }
    lappend antenna_log "[llength $violating] nets, $promoted runs of $span gcells or more moved up"
    puts "eco: antenna round: [lindex $antenna_log end]"
    route_changed
}

# ----------------------------------------------------------------------------
# Antenna buffers
# ----------------------------------------------------------------------------
# A long met4 run cannot move up, since met5 stays as built. A free spare
# buf_8 of the nearest island then drives the violating pin, so that the
# long wire ends on its gate, six times that of an and2_1 input.
proc violating_pins {name} {
    global run_dir
    set report $run_dir/eco_antenna_net.rpt
    file delete $report
    check_antennas -net $name -verbose -report_file $report
    set stream [open $report]
    set pins {}
    set pin ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [string match "*VIOLATED*" $line]} {
            lappend pins $pin
        }
    }
    close $stream
    return [lsort -unique $pins]
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc free_spare_buffer {x y} {
    global block
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]
            || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_8"
            || [[$inst findITerm X] getNet] ne "NULL"} {
            continue
        }
        lassign [cell_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set antenna_buffers {}
set violating [antenna_violations [concat [dict keys $rerouted] [moved_nets]]]
if {[llength $violating]} {
    global_route -start_incremental
    set buffered_nets {}
    foreach name $violating {
        foreach pin [violating_pins $name] {
            set slash [string last / $pin]
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set pin_name [string range $pin [expr {$slash + 1}] end]
            set iterm [eco_iterm $inst_name $pin_name]
            lassign [cell_centre [$iterm getInst]] x y
            set buffer [free_spare_buffer $x $y]
            if {$buffer eq ""} {
                error "apply.tcl: no free spare buf_8 for the antenna violation at $pin"
            }
            set buffer_name [$buffer getName]
            set tie_net [[$buffer findITerm A] getNet]
            set new_net eco_antenna_[llength $antenna_buffers]
            eco_create_net $new_net
            eco_disconnect $inst_name $pin_name
            eco_connect $inst_name $pin_name $new_net
            eco_disconnect $buffer_name A
            eco_connect $buffer_name A $name
            eco_connect $buffer_name X $new_net
            lappend buffered_nets $name $new_net
            if {$tie_net ne "NULL"} {
                lappend buffered_nets [$tie_net getName]
            }
            lappend antenna_buffers "$buffer_name drives $pin, from $name"
            puts "eco: antenna buffer $buffer_name drives $pin"
        }
    }
    global_route -end_incremental
    guide_nets [lsort -unique $buffered_nets]
    foreach name [lsort -unique $buffered_nets] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            eco_untouched [list $net] {
                odb::dbWire_destroy $wire
            }
        }
        dict set rerouted $name $net
    }
    route_changed
}

# ----------------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set markers [regexp -all {violation type} [read $stream]]
    close $stream
}
set moved_nets [moved_nets]
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
set antenna_changed [antenna_violations [concat [dict keys $rerouted] $moved_nets]]
foreach name $antenna_changed {
    check_antennas -net $name -verbose
}

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# ----------------------------------------------------------------------------
# Pin vias and li1
# ----------------------------------------------------------------------------
# Pin vias whose li1 pads lie past their pins are moved back to the base's
# place or inside the pin (li1_pads.tcl), ahead of the fill, so that the
# fill sees the moved vias and their met1 runs.
source flow/eco/li1_pads.tcl
lassign [li1_pads $base_db [concat [dict keys $rerouted] $moved_nets] \
    $report_dir/eco_li1_pads.rpt] li1_moved li1_unplaced
puts "eco: $li1_moved pin vias moved for li1, $li1_unplaced pads not placed (eco_li1_pads.rpt)"
elapsed "li1 pads"

# A via that no step brings inside its pin is where the router took the pin
# as a jumper: in run-20, net7029 came up to a corner of _25674_/A1 on met2
# and left it at another via, and met1 of the nets around that corner leaves
# no place for the via inside the pin. The next attempt, from the base
# database again, reroutes that net with the via's cut place blocked, up to
# three places in all; a pad still past its pin after that stays, and
# make eco-mask-check reports it.
if {[llength $li1_unplaced_vias] && $cut_lines + [llength $li1_unplaced_vias] <= 3} {
    set stream [open $reroute_file a]
    foreach entry $li1_unplaced_vias {
        puts $stream "cut [join $entry]"
    }
    close $stream
    set names [lsort -unique [lmap entry $li1_unplaced_vias {lindex $entry 0}]]
    set stream [open $eco_report w]
    puts $stream "li1 pads past their pins at [llength $li1_unplaced_vias] vias (eco_li1_pads.rpt),\
        the next attempt reroutes $names with those via places blocked"
    close $stream
    puts "eco: li1 pads past their pins on $names, see $eco_report"
    exit 0
}

# ----------------------------------------------------------------------------
# Metal fill again
# ----------------------------------------------------------------------------
# A run-time copy of the platform's rules that lists the routing layers
# alone, so that density_fill leaves met5 as it is
set fill_rules $run_dir/eco_fill.json
set layer_list "\[[join [lmap layer $eco_layers {string cat \" $layer \"}] ,]\]"
exec jq --argjson layers $layer_list \
    {.layers |= with_entries(select(.key as $name | $layers | index($name)))} \
    $platform_dir/fill.json > $fill_rules
set rule_layers [lsort [split [string trim [exec jq -r {.layers | keys[]} $fill_rules]] \n]]
if {$rule_layers ne [lsort $eco_layers]} {
    error "apply.tcl: $fill_rules lists $rule_layers, not $eco_layers"
}
density_fill -rules $fill_rules
set fill_after [fill_counts]
foreach layer [dict keys $fill_before] {
    if {$layer ni $eco_layers && [dict get $fill_before $layer] != [dict get $fill_after $layer]} {
        error "apply.tcl: fill on $layer changed from [dict get $fill_before $layer] to [dict get $fill_after $layer] shapes"
    }
}
elapsed "fill"

# ----------------------------------------------------------------------------
# Cells and layers after the route
# ----------------------------------------------------------------------------
# The router and the fill must leave every cell as the base has it, and a
# changed net may use met1 to met4 and the cuts between them only.
set cells_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        lappend cells_changed $name
    }
}
if {[llength $cells_changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "apply.tcl: the route or fill added, removed, moved or changed cells: [lrange $cells_changed 0 9]"
}

# Layers of a net's wire: each run's layer, and each via's upper layer.
# One decoder serves every net, because a decoder deleted and made again at
# the same address aborted the session (double free).
set wire_decoder [odb::dbWireDecoder]

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
            dict set layers "via to [[[$decoder getVia] getTopLayer] getName]" 1
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            dict set layers "via to [[[$decoder getTechVia] getTopLayer] getName]" 1
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            # A path starts on the pin's layer (li1) with no length
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $point ne $last} {
                dict set layers "wire on [[$decoder getLayer] getName]" 1
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set last {}
        }
    }
    return [dict keys $layers]
}

set layer_misses {}
foreach name [concat [dict keys $rerouted] $moved_nets] {
    foreach entry [wire_layers [$block findNet $name]] {
        if {[lindex $entry end] ni $eco_layers} {
            lappend layer_misses "$name ($entry)"
        }
    }
}
foreach miss $layer_misses {
    puts "eco: wire outside met1 to met4: $miss"
}

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set checks [list unrouted_nets $unrouted antenna_nets $antenna_nets \
    antenna_eco_nets [llength $antenna_changed] drc_markers $markers \
    layers [llength $layer_misses]]
foreach net {VDD VSS} {
    lappend checks grid_$net [catch {check_power_grid -net $net}]
}
lappend checks placement [catch {check_placement -verbose}]

set stream [open $report_dir/6_final_checks.rpt w]
foreach {name failures} $checks {
    puts $stream [format "%-5s %-16s %d" [expr {$failures ? "FAIL" : "PASS"}] $name $failures]
}
close $stream

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before any extraction, which drops the router's patches
write_db $final_db
write_def $final_def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match "*__fill_*" [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final_netlist

# ----------------------------------------------------------------------------
# ECO report
# ----------------------------------------------------------------------------
set stream [open $eco_report w]
puts $stream "base            $base_db"
puts $stream "plan            $eco_plan ($eco_commands commands)"
puts $stream "threads         $threads"
puts $stream ""
puts $stream [format "%-36s %7s %5s" net drivers loads]
dict for {name net} $eco_nets {
    lassign [net_terms $net] drivers loads
    set note [expr {$drivers != 1 || $loads == 0 ? "  (check)" : ""}]
    puts $stream [format "%-36s %7d %5d%s" $name $drivers $loads $note]
}
puts $stream ""
puts $stream [format "%-36s %d" "nets rerouted" [dict size $rerouted]]
puts $stream [format "%-36s %d" "other nets changed by the router" [llength $moved_nets]]
puts $stream [format "%-36s %d" "router violations" $markers]
puts $stream [format "%-36s %d" "antenna nets" $antenna_nets]
puts $stream [format "%-36s %d" "antenna nets among the changed" [llength $antenna_changed]]
puts $stream [format "%-36s %d" "unrouted nets" $unrouted]
puts $stream [format "%-36s %d" "pin vias moved for li1" $li1_moved]
puts $stream [format "%-36s %d" "li1 pads not placed" $li1_unplaced]
puts $stream ""
puts $stream [format "%-8s %10s %10s" layer fill_base fill_eco]
foreach layer [lsort [dict keys $fill_before]] {
    puts $stream [format "%-8s %10d %10d" $layer [dict get $fill_before $layer] \
        [expr {[dict exists $fill_after $layer] ? [dict get $fill_after $layer] : 0}]]
}
puts $stream ""
puts $stream "rerouted: [lsort [dict keys $rerouted]]"
puts $stream "changed by the router: [lsort $moved_nets]"
puts $stream "antenna rounds: [expr {[llength $antenna_log] ? [join $antenna_log {; }] : "none"}]"
puts $stream "antenna violations among the changed: $antenna_changed"
puts $stream "antenna buffers: [expr {[llength $antenna_buffers] ? [join $antenna_buffers {; }] : "none"}]"
puts $stream "wires outside met1 to met4: $layer_misses"
close $stream

# Rerouted nets and their cause, for the spare view and the picture
set stream [open $report_dir/eco_nets.txt w]
puts $stream "# Nets routed again by flow/eco/apply.tcl: plan, retry (DRT-1231), antenna or router"
foreach name [lsort [dict keys $rerouted]] {
    if {[dict exists $eco_nets $name]} {
        set source plan
    } elseif {[dict exists $retry_nets $name]} {
        set source retry
    } else {
        set source antenna
    }
    puts $stream "$name $source"
}
foreach name [lsort $moved_nets] {
    puts $stream "$name router"
}
close $stream
puts "wrote $eco_report"
elapsed "eco"
