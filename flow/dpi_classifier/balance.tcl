# ============================================================================
# balance.tcl: delay matching of the clock taps
# ============================================================================
# Every region has a tap for its registers, one for its clock gates and one
# for its SRAM clock pins (clock.tcl). A tap's latency is the mean, at the
# slow corner, of the clock pins below it (registers through the tree and the
# gates, or SRAM pins). Taps are matched by delay stages in front of them.
#
# At the clock tree the estimate can only add stages, to the latest tap. At
# global route the stages are matched again on routed wires, where a stage
# may also come out: run-3's taps, matched on the placement estimate, came
# out of routing up to 0.48 ns apart at the slow corner, and the port
# registers 0.81 ns from the mean.

set balance_cell   sky130_fd_sc_hd__clkbuf_8
set balance_step   0.12e-9
set balance_rounds 12

# Database key of a timer pin: instance name and pin, unescaped
proc balance_key {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return "[$inst getName]/[$pin port_name]"
}

# Slow-corner latency of every register and SRAM clock pin of clk
proc balance_latencies {} {
    sta::worst_slack_cmd max
    set found {}
    set pins [concat [sta::all_registers -clock_pins] [get_pins -quiet */clk0] [get_pins -quiet */clk1]]
    foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival clk slow]} {
            dict set found [balance_key $pin] [dict get $arrival clk slow]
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

proc balance_add {tap tag} {
    global balance_cell
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set index 0
    while {[$block findInst "[$tap getName]_delay_${tag}_$index"] ne "NULL"} {
        incr index
    }
    set name  "[$tap getName]_delay_${tag}_$index"
    set input [[$tap findITerm A] getNet]
    set stage [odb::dbNet_create $block ${name}_net]
    $stage setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $stage
    lassign [$tap getLocation] x y
    $inst setLocation $x [expr {$y - round(2.72 * $dbu)}]
    $inst setPlacementStatus PLACED
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $stage
}

proc balance_remove {tap} {
    set stage  [lindex [balance_stages $tap] 0]
    set output [[$stage findITerm X] getNet]
    set input  [[$stage findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $input
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
}

# One round after another until every tap is within the step of the floor:
# the latest tap, or with removal the latest tap that has no stage left.
# estimate is the command that brings the parasitics up to date.
proc balance_taps {tag allow_remove estimate} {
    global balance_step balance_rounds
    set taps [balance_taps_found]
    for {set round 0} {$round < $balance_rounds} {incr round} {
        eval $estimate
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
            dict set means $tap [expr {$sum / $count}]
        }
        set fixed {}
        dict for {tap mean} $means {
            if {!$allow_remove || ![llength [balance_stages $tap]]} {
                lappend fixed $mean
            }
        }
        set floor [tcl::mathfunc::max {*}[expr {[llength $fixed] ? $fixed : [dict values $means]}]]
        set changed 0
        dict for {tap mean} $means {
            set stages [llength [balance_stages $tap]]
            puts [format "balance %s round %2d %-32s %7.3f ns, %d stages" $tag $round \
                [$tap getName] [expr {$mean * 1e9}] $stages]
            if {$floor - $mean > $balance_step} {
                balance_add $tap $tag
                incr changed
            } elseif {$allow_remove && $mean - $floor > $balance_step && $stages} {
                balance_remove $tap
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
