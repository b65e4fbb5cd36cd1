# ============================================================================
# clock_eco.tcl: clk balance on extracted parasitics, inside an ECO round
# ============================================================================
# The clock stage matches its taps on the placement estimate (balance.tcl).
# Once routed, run-7's clk skew at the slow corner was 0.842 ns against the
# plan's 0.45 ns: the session cluster came 0.30 ns after the West region,
# because the West trunk repeater's net carried 0.41 pF of wire (0.646 ns of
# slew at its loads) out to two delay stages that the tree builder had
# moved up to 460 um away from the trunk, and the session trunk repeater
# took 0.74 ns behind that slew. Inside the session tap, the branch of the
# context clock gates came 0.19 ns before the branch of the entry gates.
#
# Each ECO round therefore does three things to the clock before its
# repairs, all timed on the parasitics extracted before the round:
#   1. trunk loads: a tap or first delay stage on a trunk net that stands
#      further than the reach below from its repeater is moved beside it,
#      so that the trunk net carries only the trunk and the far wire is
#      driven by the tap's own stage;
#   2. tree nodes: below every tap, the branches of one driver are matched
#      to the latest branch by delay stages in front of the early ones,
#      the deepest drivers first (a single branch far after the rest is
#      left out of the target);
#   3. taps: the taps are matched to the latest register tap as at the clock
#      stage (balance.tcl), but on extracted wires. This step waits for a
#      round in which step 1 moved nothing, since a moved net keeps its old
#      parasitics until it is routed and extracted again.
# A clock gate whose output net the round splits (eco.tcl) drives two tree
# buffers from then on, and is sized up: in run-7's ECO the split behind
# the session entry gate 1 left that gate 0.30 ns slower than its siblings.

set eco_clock_reach  40.0
set eco_clock_step   0.12e-9
set eco_clock_cell   sky130_fd_sc_hd__clkbuf_8
set eco_gate_strong  sky130_fd_sc_hd__sdlclkp_4

# Register clock-pin latencies of clk at the slow corner (clock gates and
# SRAM pins excluded, as the clock reports count them)
proc eco_register_latencies {} {
    set latency {}
    dict for {key value} [balance_latencies] {
        set inst [[ord::get_db_block] findInst [string range $key 0 [expr {[string last / $key] - 1}]]]
        if {$inst ne "NULL" && [string match {sky130_fd_sc_hd__*df*} [[$inst getMaster] getName]]} {
            dict set latency $key $value
        }
    }
    return $latency
}

proc eco_clock_skew {} {
    set times [dict values [eco_register_latencies]]
    if {![llength $times]} {
        error "no register clock latency on clk"
    }
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# ----------------------------------------------------------------------------
# 1. Trunk loads beside their repeater
# ----------------------------------------------------------------------------
# Antenna diodes on the moved pin go with it; the antenna rounds after the
# detailed route repair what the new wires need.
proc eco_relieve_trunk {} {
    global eco_clock_reach
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set row   [expr {round(2.72 * $dbu)}]
    set moved 0
    foreach repeater [$block getInsts] {
        if {![string match clk_trunk_* [$repeater getName]]} continue
        set net [[$repeater findITerm X] getNet]
        lassign [$repeater getLocation] rx ry
        set diodes {}
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clk_trunk_* [$inst getName]]} continue
            # Taps and their delay stages stand on the trunk segment at
            # their group's x by design (clock.tcl). In run-24 this step
            # moved 11 of them to the repeaters and took the skew from
            # 0.521 to 0.967 ns at ss.
            if {[string match clk_tap_* [$inst getName]]} continue
            if {[$inst findITerm X] eq "NULL"} {
                lappend diodes $inst
                continue
            }
            lassign [$inst getLocation] x y
            if {(abs($x - $rx) + abs($y - $ry)) / double($dbu) > $eco_clock_reach} {
                lappend far $inst
            }
        }
        set step 0
        foreach inst $far {
            incr step
            lassign [$inst getLocation] x y
            set nx $rx
            set ny [expr {$ry + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row}]
            foreach diode $diodes {
                lassign [$diode getLocation] dx dy
                if {abs($dx - $x) + abs($dy - $y) < 10 * $dbu} {
                    $diode setLocation [expr {$nx + $dx - $x}] [expr {$ny + $dy - $y}]
                }
            }
            puts [format "clock eco: %s moved %.0f um to its trunk repeater %s" [$inst getName] \
                [expr {(abs($x - $nx) + abs($y - $ny)) / double($dbu)}] [$repeater getName]]
            $inst setLocation $nx $ny
            incr moved
        }
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Split gates sized up
# ----------------------------------------------------------------------------
proc eco_size_split_gates {} {
    global eco_gate_strong
    set block  [ord::get_db_block]
    set strong [[ord::get_db] findMaster $eco_gate_strong]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_eco_split_* [$inst getName]]} continue
        set driver [balance_driver [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$driver getMaster] getName]]} continue
        if {[[$driver getMaster] getName] eq $eco_gate_strong} continue
        puts "clock eco: [$driver getName] [[$driver getMaster] getName] -> $eco_gate_strong"
        $driver swapMaster $strong
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# 2. Branches of one driver matched
# ----------------------------------------------------------------------------
# The clock input of a branch: a buffer's A or a gate's CLK
proc eco_branch_input {inst} {
    foreach port {A CLK} {
        set iterm [$inst findITerm $port]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc eco_branch_output {inst} {
    foreach port {X GCLK} {
        set iterm [$inst findITerm $port]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Tree nets below the given roots, the deepest first
proc eco_tree_nets {roots} {
    set order {}
    set level $roots
    while {[llength $level]} {
        set next {}
        foreach net $level {
            lappend order $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set output [eco_branch_output [$iterm getInst]]
                if {$output ne ""} {
                    lappend next $output
                }
            }
        }
        set level $next
    }
    return [lreverse $order]
}

proc eco_mean {pins latency} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {[dict exists $latency $pin]} {
            set sum [expr {$sum + [dict get $latency $pin]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc eco_delay_stage {inst tag} {
    global eco_clock_cell
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set input [eco_branch_input $inst]
    lassign [$inst getLocation] x y
    set name [$inst getName]_eco_delay_$tag
    insert_buffer -buffer_cell $eco_clock_cell -load_pins [list [$inst getName]/[[$input getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.72}]] \
        -buffer_name $name -net_name ${name}_net
    [$input getNet] setSigType CLOCK
    puts "clock eco: delay stage $name"
}

proc eco_balance_branches {roots tag {clock clk}} {
    global eco_clock_step
    set latency [balance_latencies $clock]
    set added 0
    set serial 0
    foreach net [eco_tree_nets $roots] {
        set branches {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [eco_branch_output $inst]
            if {$output eq ""} continue
            set mean [eco_mean [balance_sinks $output] $latency]
            if {$mean ne ""} {
                lappend branches [list $inst $mean]
            }
        }
        if {[llength $branches] < 2} continue
        # A single branch well after all the others is not a target: on
        # run-7's routed database the session entry gate 1 came 0.39 ns
        # after its eleven siblings, behind a tree net of 0.68 ns slew that
        # the split of eco.tcl then halves.
        set means [lsort -real -decreasing [lmap entry $branches {lindex $entry 1}]]
        set latest [lindex $means 0]
        if {[llength $means] >= 3 && $latest - [lindex $means 1] > $eco_clock_step} {
            set latest [lindex $means 1]
        }
        set changed 0
        foreach entry $branches {
            lassign $entry inst mean
            if {$latest - $mean > $eco_clock_step} {
                puts [format "clock eco: branch %s %.3f ns before %.3f ns on %s" [$inst getName] \
                    [expr {$mean * 1e9}] [expr {$latest * 1e9}] [$net getName]]
                eco_delay_stage $inst ${tag}_[incr serial]
                incr changed
            }
        }
        if {$changed} {
            incr added $changed
            set latency [balance_latencies $clock]
        }
    }
    return $added
}

# ----------------------------------------------------------------------------
# 3. Taps matched
# ----------------------------------------------------------------------------
# The target is the latest register or clock-gate tap, taken once; the
# rule macros keep their intended delay after it (balance.tcl). An SRAM tap
# is raised to the target when it is early, but is not itself a target: on
# the gated design's routed database (runs/trial-eco-12.rst) the
# session macros' tap drove its four macro buffers over about 1.9 mm and
# came at 4.013 ns, 0.41 ns after the latest register tap, and matching
# every tap to it put 23 stages into the first round and would have taken
# the registers' mean insertion delay at the slow corner to about 4.0 ns,
# the plan's bound. Both halves of the session loop had more than 2 ns of
# setup slack (block plan, section 7.5). A stage adds about 0.2 to 0.27 ns
# at the slow corner, so stages go in a pass at a time, each pass timed
# again, until every tap is within the step of its target.
set eco_tap_passes 3
proc eco_balance_taps {tag} {
    global eco_clock_step balance_late eco_tap_passes
    set taps  [balance_taps_found]
    set floor ""
    set added 0
    for {set pass 1} {$pass <= $eco_tap_passes} {incr pass} {
        set means [balance_measure $taps]
        if {$floor eq ""} {
            dict for {tap entry} $means {
                if {[dict exists $balance_late [$tap getName]]} continue
                if {[string match *_macros [$tap getName]]} continue
                set mean [lindex $entry 0]
                if {$floor eq "" || $mean > $floor} {
                    set floor $mean
                }
            }
        }
        set changed 0
        dict for {tap entry} $means {
            set mean [lindex $entry 0]
            set target $floor
            if {[dict exists $balance_late [$tap getName]]} {
                set target [expr {$floor + [dict get $balance_late [$tap getName]]}]
            }
            puts [format "clock eco: pass %d tap %-32s %7.3f ns, target %7.3f ns" $pass \
                [$tap getName] [expr {$mean * 1e9}] [expr {$target * 1e9}]]
            if {$target - $mean > $eco_clock_step} {
                eco_delay_stage $tap ${tag}_$pass
                incr changed
            }
        }
        incr added $changed
        if {!$changed} break
    }
    return $added
}

# The three steps of a round; returns a summary for the log
proc eco_clock_round {round} {
    set moved [eco_relieve_trunk]
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_tap_* [$inst getName]] && ![string match *_delay_* [$inst getName]]
            && ![string match *_macros [$inst getName]]} {
            lappend roots [[$inst findITerm X] getNet]
        }
    }
    set branches [eco_balance_branches $roots r$round]
    set taps 0
    if {!$moved} {
        set taps [eco_balance_taps r$round]
    }
    return "$moved trunk loads moved, $branches branch stages, $taps tap stages"
}
