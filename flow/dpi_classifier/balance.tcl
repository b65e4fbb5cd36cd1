# ============================================================================
# balance.tcl: delay matching of the clock taps
# ============================================================================
# Every region has a tap for its registers, one for its clock gates and one
# for its SRAM clock pins (clock.tcl). A tap's latency is the mean, at the
# slow corner, of the clock pins below it (registers through the tree and the
# gates, or SRAM pins). Taps are matched by delay stages in front of them.
#
# The estimate can only add stages, up to the latest tap. Matching again at
# global route, with stages also taken out, was tried and dropped: the
# resizer's insert_buffer stopped with a floating-point exception inside an
# incremental route, and stages made by odb calls left the estimate
# inconsistent (EST-0104). The routed spread is measured by the clock
# reports of the final database.

set balance_cell   sky130_fd_sc_hd__clkbuf_8
set balance_step   0.12e-9
set balance_rounds 12

# The rule macros are clocked late on purpose. The walk loop's half into the
# macro address pins had 0.05 ns of setup slack at the slow corner, and its
# half from dout0 to the capture registers 2.69 ns (run-5), so the macro
# clock takes 0.40 ns from the second half and gives it to the first.
set balance_late   {clk_tap_rule_west_macros 0.40e-9 clk_tap_rule_east_macros 0.40e-9}

# Database key of a timer pin: instance name and pin, unescaped
proc balance_key {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return "[$inst getName]/[$pin port_name]"
}

# Slow-corner latency of every register and SRAM clock pin of a clock
proc balance_latencies {{clock clk}} {
    sta::worst_slack_cmd max
    set found {}
    set pins [concat [sta::all_registers -clock_pins] [get_pins -quiet */clk0] [get_pins -quiet */clk1]]
    foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival $clock slow]} {
            dict set found [balance_key $pin] [dict get $arrival $clock slow]
        }
    }
    return $found
}

# Sink pins below a net, through the tree's buffers and the clock gates
proc balance_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc balance_taps_found {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_tap_* [$inst getName]] && ![string match *_delay_* [$inst getName]]} {
            lappend taps $inst
        }
    }
    return $taps
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Delay stages in front of a tap, the nearest first
proc balance_stages {tap} {
    set stages {}
    set inst $tap
    while {1} {
        set driver [balance_driver [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match "[$tap getName]_delay_*" [$driver getName]]} {
            return $stages
        }
        lappend stages $driver
        set inst $driver
    }
}

# Stages go in through the resizer's insert_buffer, which keeps the timer's
# netlist and parasitics in step.
proc balance_add {tap tag} {
    global balance_cell
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set name  [$tap getName]
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $balance_cell -load_pins [list $name/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.72}]] \
        -buffer_name ${name}_delay_$tag -net_name ${name}_delay_${tag}_net
    [[$tap findITerm A] getNet] setSigType CLOCK
}

# Means of the taps at the slow corner, and the delay of each tap's stages
proc balance_measure {taps} {
    set latency [balance_latencies]
    set means {}
    foreach tap $taps {
        set sum 0.0
        set count 0
        foreach pin [balance_sinks [[$tap findITerm X] getNet]] {
            if {[dict exists $latency $pin]} {
                set sum [expr {$sum + [dict get $latency $pin]}]
                incr count
            }
        }
        if {!$count} {
            error "clock tap [$tap getName] has no timed sink"
        }
        set delays {}
        foreach stage [balance_stages $tap] {
            set times {}
            foreach port {A X} {
                set pin [get_pins [$stage getName]/$port]
                set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                lappend times [dict get $arrival clk slow]
            }
            lappend delays [expr {[lindex $times 1] - [lindex $times 0]}]
        }
        dict set means $tap [list [expr {$sum / $count}] $delays]
    }
    return $means
}

# At the clock tree: rounds on the placement estimate, each adding a stage in
# front of every tap that is earlier than its target by more than the step.
# The target is the first round's latest tap, later by the intended delay
# where one is set.
proc balance_taps_add {tag} {
    global balance_step balance_rounds balance_late
    set taps [balance_taps_found]
    set floor ""
    for {set round 0} {$round < $balance_rounds} {incr round} {
        estimate_parasitics -placement
        set means [balance_measure $taps]
        if {$floor eq ""} {
            set floor [tcl::mathfunc::max {*}[lmap entry [dict values $means] {lindex $entry 0}]]
        }
        set changed 0
        dict for {tap entry} $means {
            set mean [lindex $entry 0]
            set target $floor
            if {[dict exists $balance_late [$tap getName]]} {
                set target [expr {$floor + [dict get $balance_late [$tap getName]]}]
            }
            puts [format "balance %s round %2d %-32s %7.3f ns, %d stages" $tag $round \
                [$tap getName] [expr {$mean * 1e9}] [llength [lindex $entry 1]]]
            if {$target - $mean > $balance_step} {
                balance_add $tap $tag
                incr changed
            }
        }
        if {!$changed} {
            return $round
        }
    }
    puts "balance $tag: not settled after $balance_rounds rounds"
    return $round
}
