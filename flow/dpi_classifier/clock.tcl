# ============================================================================
# clock.tcl: clk trunk along the channel, local trees, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# clk enters on the west edge in line with the channel. The trunk runs east
# along the middle of the channel, with one repeater in each region that feeds
# that region's taps. A segment runs up to about 850 um on met3 and met4,
# which a clkbuf_16 drives inside the slew limit at the slow corner.
set trunk_cell     sky130_fd_sc_hd__clkbuf_16
set tap_cell       sky130_fd_sc_hd__clkbuf_16
set gate_pattern   {sky130_fd_sc_hd__sdlclkp_*}
set regions        {west session context rule east}
set root_x         30.0

# Leaves are clkbuf_8 with up to 20 registers within 60 um. The tree
# builder's own choice was clkbuf_16 at every leaf, about six registers each,
# and in run-9 those 704 leaves took 11.7 mW of the 12.1 mW that the clock
# nets drew at the typical corner. A clkbuf_8 meets 150 ps at that corner
# into about 75 fF. The tree builder's dummy loads are left out as well
# (485 cells and 1.70 mW in run-9).
set cts_buffers    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_buffer    sky130_fd_sc_hd__clkbuf_8
set cluster_size   20
set cluster_reach  60

# The channel lies between the tops of the south macros and the bottoms of
# the north macros.
set south_top    {}
set north_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend south_top    [$box yMax]
    lappend north_bottom [$box yMin]
}
set trunk_y  [expr {([tcl::mathfunc::min {*}$south_top] + [tcl::mathfunc::max {*}$north_bottom]) / 2.0 / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# A net takes its driver's name with "_net" appended: a netlist may not give
# a net and an instance one name (the signoff netlist reader stopped on
# clk_tap_context_registers in run-3), and SPEF readers confuse them.
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master_name name input output x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# The tree builder moves each clock gate toward its registers, up to 365 um
# in run-19, so a gate is grouped by the x centroid of its registers.
proc gate_home {inst} {
    global dbu
    set total 0.0
    set count 0
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        error "clock gate [$inst getName] drives no net"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        incr count
    }
    if {!$count} {
        error "clock gate [$inst getName] drives no register"
    }
    return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------
# Every load of the clk port is a register, an SRAM clock pin or a clock
# gate. Registers, clock gates and SRAM clock pins get taps of their own, so
# that each can be matched on its own: in run-3 the SRAMs shared the
# register taps, sat fewer tree levels down and were clocked 0.8 ns before
# the registers' mean at the slow corner. Registers and gates get their taps
# by place along the channel below.
set gate_sinks {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set found ""
    foreach region $regions {
        lassign [set region_$region] lx ux
        if {$x >= $lx && $x < $ux} {
            set found $region
        }
    }
    if {$found eq ""} {
        error "clock sink [$inst getName] at x $x lies in no region"
    }
    if {[[$inst getMaster] isBlock]} {
        set kind macros
    } elseif {[string match $gate_pattern [[$inst getMaster] getName]]} {
        set kind gates
        lappend gate_sinks [list [gate_home $inst] $iterm]
    } else {
        set kind registers
    }
    lappend sinks($found,$kind) $iterm
}

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------
# Each region's repeater stands at the x centroid of its sinks. A region
# without sinks gets no repeater, and the trunk ends at the last one that has.
set root_net  [new_net clk_trunk_root]
new_buffer $trunk_cell clk_trunk_root $clock_net $root_net $root_x $trunk_y
set trunk_net $root_net
set trunk_points {}
set tap_names {}
foreach region $regions {
    set kinds [lmap kind {registers gates macros} {
        expr {[info exists sinks($region,$kind)] ? $kind : [continue]}
    }]
    if {![llength $kinds]} {
        puts "region $region has no clock sinks and gets no tap"
        continue
    }
    set total 0.0
    set count 0
    foreach kind $kinds {
        foreach iterm $sinks($region,$kind) {
            lassign [[$iterm getInst] getLocation] x y
            set total [expr {$total + $x}]
            incr count
        }
    }
    set x [expr {$total / $count / $dbu}]

    set next_net [new_net clk_trunk_$region]
    new_buffer $trunk_cell clk_trunk_$region $trunk_net $next_net $x $trunk_y
    set trunk_net $next_net
    lappend trunk_points $x $next_net $region

    # The SRAM pins get one tap for each macro column, west and east, so
    # that each tap net spans one column. One tap for the session cluster's
    # four macros was routed over 2.4 mm for loads within 540 by 218 um in
    # run-14, and its loads saw 0.83 ns of slew until the ECO stage split it.
    set groups {}
    foreach kind $kinds {
        if {$kind ne "macros"} continue
        set centres {}
        foreach iterm $sinks($region,$kind) {
            set box [[$iterm getInst] getBBox]
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
        set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
        set west {}
        set east {}
        foreach iterm $sinks($region,$kind) centre $centres {
            if {$centre < $middle} {
                lappend west $iterm
            } else {
                lappend east $iterm
            }
        }
        foreach side {west east} {
            if {[llength [set $side]]} {
                lappend groups ${side}_macros [set $side]
            }
        }
    }

    set offset 5.44
    foreach {kind iterms} $groups {
        set name clk_tap_${region}_$kind
        set net  [new_net $name]
        set tap($name) [new_buffer $tap_cell $name $trunk_net $net $x [expr {$trunk_y + $offset}]]
        set tap_home($name) [list $x [expr {$trunk_y + $offset}]]
        set tap_net($name) $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend tap_names $name
        puts [format "%-28s x %7.1f um, %5d sinks" $name $x [llength $iterms]]
        set offset [expr {$offset + 5.44}]
    }
}

# ----------------------------------------------------------------------------
# Taps on the trunk
# ----------------------------------------------------------------------------
# Groups are lists of {x iterm}. The segment that passes x is driven by the
# last repeater west of it, or by the root buffer west of the first.
proc group_x {group} {
    set total 0.0
    foreach entry $group {
        set total [expr {$total + [lindex $entry 0]}]
    }
    return [expr {$total / [llength $group]}]
}

proc trunk_segment {x} {
    global root_net trunk_points
    set feed   $root_net
    set region [lindex $trunk_points 2]
    foreach {point_x point_net point_region} $trunk_points {
        if {$x >= $point_x} {
            set feed   $point_net
            set region $point_region
        }
    }
    return [list $feed $region]
}

proc group_tap {name kind group x y} {
    global tap_cell tap tap_home tap_net tap_names
    set feed [lindex [trunk_segment $x] 0]
    set net  [new_net $name]
    set tap($name) [new_buffer $tap_cell $name $feed $net $x $y]
    set tap_home($name) [list $x $y]
    set tap_net($name) $net
    foreach entry $group {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_names $name
    puts [format "%-28s x %7.1f um, %5d %s, fed from %s" $name $x [llength $group] $kind [$feed getName]]
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# A region's registers are cut along the channel into bins of at most
# register_span, and each bin gets a tap at its mean x on the trunk segment
# that passes there. The session channel's met3 runs at about 70% of its
# tracks, and a clock net that spans the channel is routed around it: in a
# trial of this stage, with one register tap for the whole session cluster,
# a tree net of 583 um span was routed over 2,105 um and its far leaf came
# 0.45 ns late, and in another trial the tap's own net gave 0.84 ns of slew
# at ss.
set register_span 550.0
foreach region $regions {
    if {![info exists sinks($region,registers)]} continue
    set placed {}
    foreach iterm $sinks($region,registers) {
        set box [[$iterm getInst] getBBox]
        lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
    }
    set low  [tcl::mathfunc::min {*}[lmap entry $placed {lindex $entry 0}]]
    set high [tcl::mathfunc::max {*}[lmap entry $placed {lindex $entry 0}]]
    set bins [expr {max(1, int(ceil(($high - $low) / $register_span)))}]
    set width [expr {($high - $low) / $bins + 1e-6}]
    set members [dict create]
    foreach entry $placed {
        dict lappend members [expr {int(([lindex $entry 0] - $low) / $width)}] $entry
    }

    set count 0
    foreach bin [lsort -integer [dict keys $members]] {
        set group [dict get $members $bin]
        set x [group_x $group]
        incr count
        set name clk_tap_${region}_registers
        if {$count > 1} {
            append name _$count
        }
        group_tap $name registers $group $x [expr {$trunk_y + 5.44 * (3 + $count)}]
    }
}

# ----------------------------------------------------------------------------
# Gate taps
# ----------------------------------------------------------------------------
# Clock gates are grouped along the channel by their registers' x, and a
# group ends where the next gate lies more than gate_gap beyond it. Each
# group gets a tap at its mean x, on the trunk segment that passes there.
# In run-17 one gate tap at the session repeater (x 1,197 um) fed the rule
# walker's context gates, which the tree builder had moved 365 um west:
# routed, that net gave 0.601 ns of slew at its loads at ss and made every
# branch of the tap 0.4 ns late, which the placement estimate had not shown.
set gate_gap 150.0
set gate_sinks [lsort -real -index 0 $gate_sinks]
set gate_groups {}
set group {}
set last ""
foreach entry $gate_sinks {
    lassign $entry gate_x iterm
    if {$last ne "" && $gate_x - $last > $gate_gap} {
        lappend gate_groups $group
        set group {}
    }
    lappend group $entry
    set last $gate_x
}
if {[llength $group]} {
    lappend gate_groups $group
}

set gate_count [dict create]
foreach group $gate_groups {
    set x [group_x $group]
    set region [lindex [trunk_segment $x] 1]
    dict incr gate_count $region
    set name clk_tap_${region}_gates
    if {[dict get $gate_count $region] > 1} {
        append name _[dict get $gate_count $region]
    }
    group_tap $name gates $group $x [expr {$trunk_y - 5.44 * [dict get $gate_count $region]}]
}

# ----------------------------------------------------------------------------
# hclk root
# ----------------------------------------------------------------------------
# hclk clocks the West region and the AHB side of the table ports. A root
# buffer stands at the pin on the north edge, so the port drives a short net,
# and feeds a tap that the tree builder moves to the middle of the sinks.
set fabric_net  [[$block findBTerm hclk] getNet]
set fabric_pin  [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set fabric_x    [expr {([$fabric_pin xMin] + [$fabric_pin xMax]) / 2.0 / $dbu}]
set fabric_y    [expr {$core_top - 5.44}]
set loads       [$fabric_net getITerms]
set fabric_feed [new_net hclk_root]
set fabric_root [new_net hclk_tap]
new_buffer $trunk_cell hclk_root $fabric_net $fabric_feed $fabric_x $fabric_y
new_buffer $tap_cell   hclk_tap  $fabric_feed $fabric_root $fabric_x [expr {$fabric_y - 5.44}]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $fabric_root
}

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# The tree builder sees only the tap nets, the nets behind the clock gates and
# the hclk root, so the trunk stays as drawn. The names go in as one string:
# gated nets carry escaped brackets, which a Tcl list would quote once more.
set tree_nets {}
foreach name $tap_names {
    # SRAM taps get no tree: each macro has a buffer of its own below
    if {[string match *_macros $name]} continue
    lappend tree_nets [$tap_net($name) getName]
}
# A spare clock gate drives nothing and gets no tree
foreach inst [$block getInsts] {
    if {[string match $gate_pattern [[$inst getMaster] getName]]
        && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [$fabric_root getName]

clock_tree_synthesis \
    -clk_nets                     [join $tree_nets " "] \
    -buf_list                     $cts_buffers \
    -root_buf                     sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_reach \
    -sink_clustering_buffer       $leaf_buffer \
    -apply_ndr                    none \
    -dont_use_dummy_load \
    -repair_clock_nets
global_connect
elapsed "clock tree"

# From here on the clock buffers serve the clock alone: repair takes data
# buffers, and the steps below name their clock cells.
set_dont_use $clock_cells

# ----------------------------------------------------------------------------
# Taps beside their repeater
# ----------------------------------------------------------------------------
# The tree builder moves each tap to the root of its tree, up to 465 um from
# the trunk repeater. The trunk net then carries every tap's leg, and the
# delay stages in front of a tap follow it there. In run-9 the West
# repeater's net had 0.41 pF and 0.646 ns of slew at the slow corner once
# routed, and the ECO stage had to move those loads back. Each tap returns
# to its place beside the repeater, so that the trunk carries only the trunk
# and each leg is timed as part of its own tap.
foreach name $tap_names {
    lassign $tap_home($name) x y
    lassign [$tap($name) getLocation] old_x old_y
    set moved [expr {(abs($old_x - [um $x]) + abs($old_y - [um $y])) / double($dbu)}]
    if {$moved > 1.0} {
        $tap($name) setLocation [um $x] [um $y]
        puts [format "%-28s back beside its repeater, %6.1f um" $name $moved]
    }
}

# The tree builder starts each tree with a root buffer of its own, so a tap
# drove that one buffer alone, and it separates registers from gates by
# another buffer of one load. Such a level adds about 0.25 ns at the slow
# corner and drives nothing that its driver could not: on the gated RTL the
# mean clk insertion was 4.007 ns with them, against the plan's 4.00 ns
# (trial of this stage, 4 threads). A tree buffer that is the one load of
# another buffer is therefore removed, and its driver takes its loads, where
# they lie within the reach below. Trunk repeaters, taps and the SRAM
# buffers stay.
set merge_reach 400.0
set merged 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [$driver findITerm X] eq "NULL" || [llength $loads] != 1} continue
        set inner [[lindex $loads 0] getInst]
        if {[$inner findITerm X] eq "NULL" || [regexp {^(clk_trunk_|clk_tap_|hclk_|clkbuf_macro_)} [$inner getName]]} continue
        set inner_net [[$inner findITerm X] getNet]
        if {$inner_net eq "NULL"} continue
        lassign [$driver getLocation] dx dy
        set far 0.0
        foreach iterm [$inner_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] lx ly
            set far [expr {max($far, (abs($lx - $dx) + abs($ly - $dy)) / double($dbu))}]
        }
        if {$far > $merge_reach} continue
        foreach iterm [$inner_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbInst_destroy $inner
        odb::dbNet_destroy $inner_net
        incr merged
        # The net list in hand may hold the destroyed net
        set changed 1
        break
    }
}
puts "$merged tree buffers of one load merged into their drivers"

# ----------------------------------------------------------------------------
# Registers on inner tree buffers
# ----------------------------------------------------------------------------
# The tree builder hangs a few registers on a buffer that also drives the
# next tree level. Those registers were up to 0.46 ns early at the slow
# corner, and on hclk they shared a 0.17 pF net whose slew broke 150 ps at
# the typical corner (run-5). Each such group gets a leaf buffer of the
# tree's own size, so every register clock pin is the load of a leaf. A
# group wider than inner_span is cut in two along its longer side until
# each part fits, since one leaf for three hclk registers up to 560 um
# apart gave 0.347 ns of clock slew at ss once routed (run-24).
set leaf_cell $leaf_buffer
set leaf_count 0
set inner_span 150.0

proc span_groups {iterms span} {
    global dbu
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $iterms] < 2 || $width + $height <= $span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [span_groups [lrange $sorted $half end] $span]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set output [$inst findITerm X]
        if {[$master isBlock] || [string match $gate_pattern [$master getName]]} {
            incr branches
        } elseif {$output ne "NULL"} {
            # Dummy loads of the tree builder drive nothing
            if {[$output getNet] ne "NULL"} {
                incr branches
            }
        } else {
            lappend registers $iterm
        }
    }
    if {!$branches || ![llength $registers]} continue

    foreach group [span_groups $registers $inner_span] {
        set total_x 0.0
        set total_y 0.0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            set total_x [expr {$total_x + $x}]
            set total_y [expr {$total_y + $y}]
        }
        set count [llength $group]
        set name  clkbuf_leaf_inner_$leaf_count
        set leaf_net [new_net $name]
        new_buffer $leaf_cell $name $net $leaf_net [expr {$total_x / $count / $dbu}] [expr {$total_y / $count / $dbu}]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        puts [format "%-28s %3d registers from %s" $name $count [$net getName]]
        incr leaf_count
    }
}
puts "$leaf_count leaf buffers added for registers on inner tree buffers"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# In run-6 the tree builder hung all four clock pins of a macro row on one
# leaf, a net of about 2 mm with clk1 on the far edge of each macro: at the
# slow corner the session row's leaf had 0.375 pF and its pins 0.74 to
# 1.03 ns of slew after routing, with 830 um of it on met2. A trial with a
# buffer at each pin behind that leaf still left 0.84 to 1.20 ns at the
# buffers' inputs. The SRAM taps therefore get no tree: each tap drives one
# buffer a macro, in the channel row below the middle of the macro's edge,
# and that buffer drives the macro's clk0 and clk1 alone.
set macro_clock_cell sky130_fd_sc_hd__clkbuf_16
set macro_clock_count 0
foreach name $tap_names {
    if {![string match *_macros $name]} continue
    set macros {}
    foreach iterm [$tap_net($name) getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macros [[$iterm getInst] getName] $iterm
        }
    }
    dict for {macro_name iterms} $macros {
        set inst [$block findInst $macro_name]
        set box  [$inst getBBox]
        # clk0 faces the channel on both rows (R0 north, MX south)
        set north [expr {[$box yMin] > [[$block getCoreArea] yMin] + [um 100]}]
        set row_y [expr {$north ? [$box yMin] / double($dbu) - $macro_halo - 4.0
                                : [$box yMax] / double($dbu) + $macro_halo + 1.3}]
        set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set buffer_name clkbuf_macro_$macro_clock_count
        set pin_net [new_net $buffer_name]
        new_buffer $macro_clock_cell $buffer_name $tap_net($name) $pin_net $mid_x $row_y
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $pin_net
        }
        incr macro_clock_count
    }
}
puts "$macro_clock_count SRAM clock buffers"
if {$macro_clock_count != 8} {
    error "expected a clock buffer for each of the 8 SRAMs, made $macro_clock_count"
}

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Register clock slew at the slow corner, for the two steps below
set leaf_slew_limit 0.17

# ----------------------------------------------------------------------------
# Register drivers sized from their load
# ----------------------------------------------------------------------------
# The tree builder's own level buffers are clkbuf_16 wherever they drive
# registers: 281 of the 450 register clock nets in run-14, with a median of
# 8 registers. Each such driver becomes a clkbuf_8, as the leaves are, and
# keeps clkbuf_16 only where the registers' slew would then pass the leaf
# limit.
set strong_cell sky130_fd_sc_hd__clkbuf_16
set resized {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm X] ne "NULL"
                || [$inst findITerm GCLK] ne "NULL"} {
                set registers 0
                break
            }
            incr registers
        }
    }
    if {$driver eq "" || !$registers || [[$driver getMaster] getName] ne $strong_cell
        || [regexp {^(clk_trunk_|clk_tap_|hclk_|clkbuf_macro_)} [$driver getName]]} continue
    $driver swapMaster [[ord::get_db] findMaster $leaf_buffer]
    lappend resized $driver $net
}
estimate_parasitics -placement
set restored 0
foreach {driver net} $resized {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timer pin for [[$iterm getInst] getName]"
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $leaf_slew_limit} {
        $driver swapMaster [[ord::get_db] findMaster $strong_cell]
        incr restored
    }
}
estimate_parasitics -placement
puts "[expr {[llength $resized] / 2 - $restored}] register drivers resized to $leaf_buffer, $restored kept at $strong_cell"

# ----------------------------------------------------------------------------
# Heavy leaves
# ----------------------------------------------------------------------------
# A leaf whose registers see more than the limit below at the slow corner is
# split in two by position, and the second half gets a sibling leaf on the
# same parent net. Leaves of 14 registers in the gated context trees reached
# 152 ps at the typical corner after routing against 125 ps on this estimate
# (run-5), a factor of 1.22. A clkbuf_8 leaf's slew at the slow corner is
# about 1.55 times that at the typical one, so the limit stands for 0.11 ns
# there and leaves that factor and some margin below 150 ps.
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm X] ne "NULL"
                || [$inst findITerm GCLK] ne "NULL"} {
                set registers {}
                break
            }
            lappend registers $iterm
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $registers] < 4} continue

    set worst 0.0
    foreach iterm $registers {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timer pin for [[$iterm getInst] getName]"
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $leaf_slew_limit} continue

    # Split along the longer side of the group
    set xs [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $registers]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set total_x 0.0
    set total_y 0.0
    foreach iterm $moved {
        lassign [[$iterm getInst] getLocation] x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
    }
    set name clkbuf_leaf_split_$split_count
    set sibling_net [new_net $name]
    new_buffer [[$driver getMaster] getName] $name [[$driver findITerm A] getNet] $sibling_net \
        [expr {$total_x / [llength $moved] / $dbu}] [expr {$total_y / [llength $moved] / $dbu}]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $sibling_net
    }
    puts [format "%-28s %3d of %3d registers from %s, %.3f ns" $name [llength $moved] \
        [llength $registers] [$net getName] $worst]
    incr split_count
}
puts "$split_count heavy leaves split"

# ----------------------------------------------------------------------------
# Delay matching
# ----------------------------------------------------------------------------
# Branches below each tap and the hclk root are matched first, by the ECO
# stage's procedure on the placement estimate (clock_eco.tcl). With 52
# clock gates, the gated branches of one tap spread over 1.38 ns at the
# slow corner on that estimate, because the tree builder builds each gate's
# tree alone, from 20 to 792 registers (trial of this stage on the gated
# RTL, 4 threads). Then stages in front of the early taps (balance.tcl).
read_flow_constraints
source flow/dpi_classifier/balance.tcl
source flow/dpi_classifier/clock_eco.tcl
set branch_roots {}
foreach name $tap_names {
    if {![string match *_macros $name]} {
        lappend branch_roots $tap_net($name)
    }
}
# A pass adds at most one stage in front of each early branch, so passes
# repeat, each on the estimate of the one before, until none adds a stage.
foreach {clock roots} [list clk $branch_roots hclk [list $fabric_root]] {
    for {set pass 1} {$pass <= 4} {incr pass} {
        estimate_parasitics -placement
        set added [eco_balance_branches $roots cts_${clock}_$pass $clock]
        puts "clock stage: $clock branch pass $pass, $added stages"
        if {!$added} break
    }
}
balance_taps_add cts
global_connect

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
elapsed "delay matching"

# ----------------------------------------------------------------------------
# Port budgets and timing repair
# ----------------------------------------------------------------------------
# Setup is repaired in functional mode, with scan_en and test_mode held at 0
# as sign-off holds them, because the flow's free test inputs carry shift-mode
# input delays against the functional period. Hold is repaired with them free,
# so that shift paths are covered too.
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -repair_tns 100 -verbose
elapsed "setup repair"

read_flow_constraints
repair_timing -hold -hold_margin $hold_margin -verbose
elapsed "hold repair"

detailed_placement
check_placement -verbose
global_connect
