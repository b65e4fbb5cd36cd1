# ============================================================================
# eco.tcl: incremental repair of the routed database
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set_thread_count $threads
set ::start [clock seconds]
file mkdir $report_dir
read_stage $route_db
set_dont_use $dont_use_cells
set_dont_use $clock_cells
read_built_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
source flow/dpi_classifier/balance.tcl
source flow/dpi_classifier/clock_eco.tcl

# ----------------------------------------------------------------------------
# Violations on extracted parasitics
# ----------------------------------------------------------------------------
extract_corners $route_db $stage_dir/eco_spef_before

# Setup, slew and capacitance in functional mode with the test inputs held.
# Hold in both of sign-off's modes, functional and shift, each with its case
# analysis. The repairs still work with the test inputs free, as in the
# stages before, but the scan-enable paths that only that view has do not
# judge a round: in run-10 they alone left -0.033 ns (scan_en to the issue
# window's SCE pins at ff) after a round that met setup, and no round stood.
proc violations {spef_dir} {
    global sdc_func sdc_shift
    read_constraints $sdc_func
    read_corner_spefs $spef_dir
    set setup [sta::worst_slack_cmd max]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    set skew  [eco_clock_skew]
    set hold  [sta::worst_slack_cmd min]
    read_constraints $sdc_shift
    read_corner_spefs $spef_dir
    set hold  [expr {min($hold, [sta::worst_slack_cmd min])}]
    return [list setup $setup hold $hold slew $slew cap $cap skew $skew]
}

set before [violations $stage_dir/eco_spef_before]
puts "before: $before"
set stream [open $report_dir/5_eco.rpt w]
puts $stream [format "%-8s %10s %10s %6s %6s %10s" round setup_ns hold_ns slew cap clk_skew_ns]
puts $stream [format "%-8s %10.3f %10.3f %6d %6d %10.3f" before \
    [expr {[dict get $before setup] * 1e9}] [expr {[dict get $before hold] * 1e9}] \
    [dict get $before slew] [dict get $before cap] [expr {[dict get $before skew] * 1e9}]]

# The clk skew of the registers at the slow corner, on these extracted
# wires, is brought under the bound below by the clock steps of each round
# (clock_eco.tcl); the plan's target at that corner is 0.45 ns. Setup and
# hold must keep the margins below on the stage's own extraction: release
# 1.0 ended its ECO at +0.025 ns of hold, short of the repair's margin, and
# sign-off then read +0.032 ns. The setup bound stands 9 ps above release
# 1.1's +0.111 ns, which a later release must not fall below; the stage's
# extraction and sign-off's read the same +0.111 ns on run-14.
set eco_skew_bound  0.40e-9
set eco_setup_bound 0.12e-9
set eco_hold_bound  0.05e-9
proc done {figures} {
    global eco_skew_bound eco_setup_bound eco_hold_bound
    return [expr {[dict get $figures setup] >= $eco_setup_bound
                  && [dict get $figures hold] >= $eco_hold_bound
                  && [dict get $figures slew] == 0 && [dict get $figures cap] == 0
                  && [dict get $figures skew] <= $eco_skew_bound}]
}
set clean [done $before]

# ECO_REPAIR=0 passes the routed database through unchanged, with the
# violations above on record. The round below is guarded: on run-3's routed
# database it made extracted setup worse (-1.161 to -2.736 ns) and would be
# rejected; on run-4's it took setup from -0.280 to -0.179 ns and slew misses
# from 136 to 80 (trial ECO, 4 threads).
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]

# A small margin on extracted wires covers the difference to sign-off's own
# extraction. Two rounds, each judged against the best before it: a round
# with its detailed route and extraction took about 12 minutes at 4 threads
# on run-7's database.
set eco_slew_margin 10
set eco_rounds      3
set eco_weak_buffers {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Only new and resized cells may move, so every other instance is locked
# around legalization. Every net whose pins changed (buffers added or removed,
# pins swapped) or whose cells were resized or moved loses its wires, and the
# detailed route then routes just those. A wire left on a net whose pin moved
# ends off the pin, which the router rejects (DRT-1010).
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
}

# A round stands only if it made no slack negative or worse and left no
# more electrical misses than before; slack that stays positive may be spent
# on slew and capacitance. Each round repairs on the parasitics extracted
# before it, so the next round sees the wires of the one before. On run-3's
# routed database a single round took extracted setup from -1.161 to
# -2.736 ns, and on run-5's from +0.051 to -1.821 ns (trial ECO) while slew
# misses fell from 249 to 158.
# The clk skew may not rise above both the figure before and the bound, by
# more than the tolerance below. In trial-eco-17 round 3 repaired hold from
# +0.044 to +0.081 ns and was not kept for 1 ps of skew over round 2's.
set eco_skew_tolerance 0.005e-9
proc stands {after before} {
    global eco_skew_bound eco_skew_tolerance
    set setup_floor [expr {min(0.0, [dict get $before setup])}]
    set hold_floor  [expr {min(0.0, [dict get $before hold])}]
    return [expr {[dict get $after setup] >= $setup_floor && [dict get $after hold] >= $hold_floor
                  && [dict get $after slew] + [dict get $after cap]
                     <= [dict get $before slew] + [dict get $before cap]
                  && [dict get $after skew] <= max([dict get $before skew], $eco_skew_bound) + $eco_skew_tolerance}]
}

# Clock nets are left alone by repair_design, so a clock net whose load sees
# more slew than the limit below on extracted wires is split in two by
# position, and the second half gets a sibling of its driver on the same
# input net, as the clock stage splits heavy leaves. In run-7 an hclk tree
# net of 0.49 pF over 13 leaf buffers read 0.73 to 0.84 ns at its loads on
# the global-route estimate at the slow corner. The sibling stands beside
# its driver, so that the input net keeps its length: placed at the middle
# of its loads, 165 um from the session entry gate 1 that fed both, it made
# that gate 0.30 ns slower than its siblings in run-7's ECO.
set ::split_serial 0
proc split_clock_nets {limit} {
    global block
    set count 0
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
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $loads] < 4} continue
        # The trunk repeaters and taps set the insertion of whole regions and
        # are matched by delay stages (balance.tcl): in run-7's ECO round a
        # split of the west trunk's net (0.686 ns at its loads, under the
        # 0.75 ns limit) took setup from -0.220 to -0.345 ns. An SRAM tap
        # is split all the same: its macro buffers are no target of the
        # tap match (clock_eco.tcl), and on the gated design's routed
        # database the session macros' tap net ran 2.4 mm with five antenna
        # diodes, 0.77 to 0.80 ns at its loads after the first round, the
        # only slew misses left (runs/trial-eco-12.rst)
        if {[regexp {^(clk_trunk_|clk_tap_|hclk_root|hclk_tap)} [$driver getName]]
            && ![regexp {^clk_tap_[a-z]+_(west|east)_macros$} [$driver getName]]} continue
        set worst 0.0
        foreach iterm $loads {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                error "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit} continue

        set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $loads]
        set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
        # Numbered across rounds, so that a later round's name is new
        set name clkbuf_eco_split_$::split_serial
        incr ::split_serial
        set sibling_net [odb::dbNet_create $block ${name}_net]
        $sibling_net setSigType CLOCK
        set sibling [odb::dbInst_create $block [$driver getMaster] $name]
        [$sibling findITerm A] connect [[$driver findITerm A] getNet]
        [$sibling findITerm X] connect $sibling_net
        lassign [$driver getLocation] driver_x driver_y
        $sibling setLocation $driver_x [expr {$driver_y + round(2.72 * [$block getDefUnits])}]
        $sibling setPlacementStatus PLACED
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $sibling_net
        }
        puts [format "%-24s %3d of %3d loads from %s, %.3f ns" $name [llength $moved] \
            [llength $loads] [$net getName] $worst]
        incr count
    }
    puts "$count clock nets split"
    return $count
}

# Nets still over the slew or capacitance limit after repair_design are
# long routes that detour (run-7: net9667 ran 1,039 um on met2 and 610 um on
# met1 for a 592 um span, 1.06 ns at its loads), where the resizer, seeing
# no parasitics on new nets, inserts nothing. Each gets a buf_12 halfway
# between its driver and its loads; an SRAM output over its capacitance
# limit gets one in front of the pin. On run-7's routed database the
# midpoint buffers took slew from 5 pins to none in the first round (trial,
# 14 threads), with setup -0.009 ns and hold +0.097 ns.
set ::midpoint_count 0
proc midpoint_buffers {} {
    global block
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    # Every net is found before any is changed, since a buffer moves its
    # driver's pin onto a new net
    set targets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
        dict set targets [$net getName] $net
    }
    set count 0
    dict for {net_name net} $targets {
        set driver ""
        set loads {}
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {set driver $it} elseif {[$it isInputSignal]} {lappend loads $it}
        }
        if {$driver eq "" || [$net getSigType] eq "CLOCK" || ![llength $loads]} continue
        if {[[[$driver getInst] getMaster] isBlock]} {
            # An SRAM output: the buffer stands at the pin, in the row in
            # front of the pin edge, and the wire to it is laid afresh
            set pin_box [$driver getBBox]
            set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set core [$block getCoreArea]
            set toward [expr {$py < ([$core yMin] + [$core yMax]) / 2 ? 1 : -1}]
            set mx $px
            set my [expr {$py + $toward * 6000}]
        } else {
            lassign [[$driver getInst] getLocation] dx dy
            set lx 0.0; set ly 0.0
            foreach it $loads { lassign [[$it getInst] getLocation] x y; set lx [expr {$lx + $x}]; set ly [expr {$ly + $y}] }
            set lx [expr {$lx / [llength $loads]}]; set ly [expr {$ly / [llength $loads]}]
            set mx [expr {round(($dx + $lx) / 2)}]
            set my [expr {round(($dy + $ly) / 2)}]
        }
        set name midbuf_$::midpoint_count
        incr ::midpoint_count
        set new_net [odb::dbNet_create $block ${name}_net]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12] $name]
        $driver disconnect
        $driver connect $new_net
        [$inst findITerm A] connect $new_net
        [$inst findITerm X] connect $net
        $inst setLocation [expr {round($mx)}] [expr {round($my)}]
        $inst setPlacementStatus PLACED
        puts "buffer $name on [$net getName]"
        incr count
    }
    return $count
}

proc eco_snapshot {} {
    global block
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set net_snapshot {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set net_snapshot [$net getName] [net_pins $net]
    }
    return [list $snapshot $net_snapshot]
}

proc eco_round {round spef_dir} {
    global sdc_func eco_slew_margin eco_weak_buffers
    lassign [eco_snapshot] snapshot net_snapshot
    global_route -start_incremental
    read_constraints $sdc_func
    read_corner_spefs $spef_dir
    # The clock steps time the tree on this round's extracted wires, so
    # they come before the split, whose new nets have none. The last round
    # repairs only, on the clock of the rounds before: the hold repair of a
    # round sees its own clock changes only once they are routed (run-7's
    # database: hold -0.008 ns after a round that moved the trunk loads).
    global eco_rounds
    if {$round < $eco_rounds} {
        puts "eco round $round: [eco_clock_round $round]"
    }
    # A net that the repair makes has no extracted parasitics, and the
    # resizer sizes its driver on the pins alone (EST-0027): in run-6 it put
    # a clkbuf_1 on a new net that routed to 0.295 pF (5.4 ns of slew). New
    # slew buffers are therefore drawn only from the strong ones, and setup
    # is repaired without new nets (sizing and pin swaps), so that every
    # change it makes is timed on extracted wires.
    # The limit in ns, as the timer's slew properties read
    split_clock_nets [expr {0.75 * (1.0 - $eco_slew_margin / 100.0)}]
    puts "eco round $round: [eco_size_split_gates] split clock gates sized up"
    set_dont_use $eco_weak_buffers
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning \
        -setup_margin 0.15 -repair_tns 100 -verbose
    unset_dont_use $eco_weak_buffers
    puts "eco round $round: [midpoint_buffers] buffers on long routes over a limit"
    read_flow_constraints
    read_corner_spefs $spef_dir
    repair_timing -hold -hold_margin 0.08 -verbose
    return [eco_route $round $snapshot $net_snapshot]
}

# Legalization and route of the cells and nets changed since the snapshot
proc eco_route {round snapshot net_snapshot} {
    global block stage_dir report_dir
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]
            && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            set status [$inst getPlacementStatus]
            if {$status ni {LOCKED FIRM COVER}} {
                $inst setPlacementStatus LOCKED
                lappend locked [list $inst $status]
            }
        }
    }
    # New and resized cells keep a site from their neighbours, so that no
    # existing pin loses its access point
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]
            || [dict get $snapshot $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    foreach inst $changed {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $changed {
        dpl::set_padding_inst $inst 0 0
    }
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]
            || [dict get $snapshot $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend touched $inst
        }
    }
    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $net_snapshot $name] || [dict get $net_snapshot $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    # Cells whose pin lost its access point in an earlier attempt on this
    # routed database (see below) have every net rerouted
    set reroute_file $stage_dir/5_eco_reroute.txt
    if {[file exists $reroute_file]} {
        set stream_reroute [open $reroute_file]
        foreach inst_name [split [string trim [read $stream_reroute]] \n] {
            # A cell that an earlier attempt's repair made may not exist
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                puts "eco round $round: $inst_name of $reroute_file is not in this attempt"
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
        close $stream_reroute
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco round $round: [llength $touched] new, resized or moved cells, [dict size $nets] nets rerouted"
    global_connect
    # No congestion report file: in run-7's second round the incremental
    # route stopped on ODB-0269, opening a marker file whose name came out
    # garbled, the second time that option was given in one session
    global_route -end_incremental

    # A router stop, or violations left, ends the rounds. The first trial of
    # this stage on run-5's database stopped on DRT-1231 (no access point at
    # pass_count[27]/RESET_B, a cell that the round did not touch), and
    # routing again in the same session left 1,025 violations that no
    # iteration reduced. The cell is therefore written down, and the stage's
    # next attempt (backend.mk) reroutes all of its nets, which then routed
    # clean.
    utl::teeStringBegin
    set stopped [catch {
        detailed_route -output_drc $report_dir/5_eco_drc.rpt -or_seed 42 -verbose 1
        antenna_rounds $report_dir/5_eco_antennas.rpt $report_dir/5_eco_drc.rpt
    } message]
    set route_log [utl::teeStringEnd]
    # In run-17 the next attempt stopped at the same pin of another flop on
    # the same reset net (ahb_hrdata[19] and then [0], RESET_B), so every
    # cell on the failing pin's net is written down with it.
    if {[regexp {Pin (\S+)/([^/ ]+) does not have access point} $route_log -> inst_name pin_name]} {
        set message "$message at $inst_name, which the next attempt reroutes with the cells on its $pin_name net"
        set names [list $inst_name]
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"
            && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
            foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
                lappend names [[$iterm getInst] getName]
            }
        }
        set stream_reroute [open $reroute_file a]
        puts $stream_reroute [join [lsort -unique $names] \n]
        close $stream_reroute
    }
    set markers 0
    if {[file exists $report_dir/5_eco_drc.rpt]} {
        set stream_drc [open $report_dir/5_eco_drc.rpt]
        set markers [regexp -all {violation type} [read $stream_drc]]
        close $stream_drc
    }
    if {!$stopped && $markers} {
        set stopped 1
        set message "$markers router violations left"
    }
    elapsed "eco round $round"
    return [expr {$stopped ? [lindex [split $message \n] 0] : ""}]
}

if {!$clean && $repair} {
    set best    before
    set figures [dict create before $before]
    set spef    $stage_dir/eco_spef_before
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set stop [eco_round $round $spef]
        if {$stop ne ""} {
            puts $stream "round $round stopped: detailed route ($stop)"
            puts "eco round $round stopped: $stop"
            break
        }
        write_db $stage_dir/5_eco_$round.odb
        set spef $stage_dir/eco_spef_$round
        extract_corners $stage_dir/5_eco_$round.odb $spef
        set after [violations $spef]
        dict set figures $round $after
        puts "eco round $round: $after"
        puts $stream [format "%-8s %10.3f %10.3f %6d %6d %10.3f" "round $round" \
            [expr {[dict get $after setup] * 1e9}] [expr {[dict get $after hold] * 1e9}] \
            [dict get $after slew] [dict get $after cap] [expr {[dict get $after skew] * 1e9}]]
        # Against the best standing figures so far, so that a later round
        # is kept only if it is no worse than the one before it
        if {[stands $after [dict get $figures $best]]} {
            set best $round
        }
        if {[done $after]} {
            break
        }
    }
    if {$best eq "before"} {
        puts $stream "no round stands, routed database kept"
        file copy -force $route_db $eco_db
    } else {
        puts $stream "round $best stands"
        file copy -force $stage_dir/5_eco_$best.odb $eco_db
    }
    # A copy keeps its source's date, which make would take for a stale
    # stage (run-6's sign-off started the ECO again)
    file mtime $eco_db [clock seconds]
} else {
    puts $stream [expr {$clean ? "no violations, database unchanged"
                       : "repair not run (ECO_REPAIR=0), database unchanged"}]
    write_db $eco_db
}
close $stream
elapsed "eco"
