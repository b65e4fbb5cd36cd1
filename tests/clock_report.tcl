# ============================================================================
# clock_report.tcl: clock latency, skew and slew at one corner
# ============================================================================
# CLOCK_DB is the database, CORNER one of slow, fast or typ, and REPORT the
# output file. A routed database is extracted with that corner's rules, a
# placed one estimated from placement.
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set corner   $::env(CORNER)
set database $::env(CLOCK_DB)
set report   $::env(REPORT)
set corner_lib(typ) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_db $database
source $rc_setup

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built 1
read_constraints $sdc_func
# The timer takes extracted parasitics only from SPEF: extraction alone left
# every wire out, and the report read 123 ps of clock slew where sign-off
# read 189 ps (run-5).
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
    set_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules($corner)
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks and their latency
# ----------------------------------------------------------------------------
# Registers as sign-off takes them (no clock gates or macros), then the SRAM
# clk0 pins, each with the mean of its early and late arrival.
proc region_of {inst} {
    global dbu
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach region {west session context rule east} {
        lassign [set ::region_$region] lx ux
        if {$x >= $lx && $x < $ux} {
            return $region
        }
    }
    error "[$inst getName] lies in no region"
}

set latency {}
# Keys are database instance names with the pin, since the timer escapes
# names differently.
proc pin_key {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return "[$inst getName]/[$pin port_name]"
}

dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict set latency $clock [pin_key $pin] [lindex $corners 1]
    }
}
if {![dict exists $latency clk] || ![dict exists $latency hclk]} {
    error "no propagated latency on clk or hclk in $database"
}
foreach pin [get_pins -quiet */clk0] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival clk]} {
        dict set latency clk_macro [pin_key $pin] [lindex [dict get $arrival clk] 1]
    }
}

# Registers on port paths, by clock: a walk through the logic from each data
# input forward and from each output backward, ending at register pins.
proc is_register {inst} {
    return [string match {sky130_fd_sc_hd__*df*} [[$inst getMaster] getName]]
}

proc port_instances {} {
    global block
    set found {}
    set inputs  {s_axis_* verdict_ready ahb_* hresetn}
    set outputs {s_axis_tready verdict_data* verdict_valid ahb_hrdata* ahb_hreadyout ahb_hresp irq}
    foreach {patterns forward} [list $inputs 1 $outputs 0] {
        set pending {}
        foreach bterm [$block getBTerms] {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                    lappend pending [$bterm getNet]
                }
            }
        }
        set seen {}
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    dict set found [$inst getName] 1
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach other [$inst getITerms] {
                        set next [$other getNet]
                        if {$next eq "NULL" || [$next isSpecial]} continue
                        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                            lappend pending $next
                        }
                    }
                }
            }
        }
    }
    return $found
}
set port_insts [port_instances]

proc port_registers {clock} {
    global port_insts
    set pins {}
    dict for {pin time} [dict get $::latency $clock] {
        if {[dict exists $port_insts [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
            dict set pins $pin $time
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc group_line {name pins {mean ""}} {
    set times [dict values $pins]
    if {![llength $times]} {
        error "group $name has no clock pins"
    }
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    set average [expr {$sum / [llength $times]}]
    if {$mean eq ""} {
        set mean $average
    }
    set worst 0.0
    foreach time $times {
        set worst [expr {max($worst, abs($time - $mean))}]
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [format "%-18s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $name [llength $times] \
        [expr {$low * 1e9}] [expr {$average * 1e9}] [expr {$high * 1e9}] \
        [expr {($high - $low) * 1e9}] [expr {$worst * 1e9}]]
}

set lines {}
foreach clock {clk hclk} {
    set all [dict get $latency $clock]
    set sum 0.0
    dict for {pin time} $all {
        set sum [expr {$sum + $time}]
    }
    set mean($clock) [expr {$sum / [dict size $all]}]
    lappend lines [group_line "$clock all" $all]
    lappend lines [group_line "$clock ports" [port_registers $clock] $mean($clock)]
}
foreach region {west session context rule east} {
    set pins {}
    dict for {pin time} [dict get $latency clk] {
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst ne "NULL" && [region_of $inst] eq $region} {
            dict set pins $pin $time
        }
    }
    if {[dict size $pins]} {
        lappend lines [group_line "clk $region" $pins $mean(clk)]
    }
}
lappend lines [group_line "clk macros" [dict get $latency clk_macro] $mean(clk)]

# ----------------------------------------------------------------------------
# Slew on the clock network
# ----------------------------------------------------------------------------
# Register clock pins come from the timer, so that no escaped name is missed
# (the database walk it replaces skipped ahb_hrdata[30]/CLK at 191 ps, run-4);
# all pins are those and every input of the tree's buffers, gates and macros.
foreach kind {all clk hclk} {
    set worst_slew($kind) 0.0
    set worst_pin($kind)  ""
}
proc note_slew {pin kinds} {
    set slew [get_property $pin slew_max]
    foreach kind $kinds {
        if {$slew > $::worst_slew($kind)} {
            set ::worst_slew($kind) $slew
            set ::worst_pin($kind)  [get_full_name $pin]
        }
    }
}
foreach pin [sta::all_registers -clock_pins] {
    set kinds {all}
    foreach clock {clk hclk} {
        if {[dict exists $latency $clock [pin_key $pin]]} {
            lappend kinds $clock
        }
    }
    note_slew $pin $kinds
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        note_slew $pin {all}
    }
}
foreach clock {clk hclk} {
    if {$worst_pin($clock) eq ""} {
        error "no $clock register clock pins found in $database"
    }
}

# ----------------------------------------------------------------------------
# Register clock nets by driver
# ----------------------------------------------------------------------------
set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } elseif {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            incr registers
        }
    }
    if {$registers && $driver ne ""} {
        dict lappend drivers [$driver getName] $registers
    }
}
if {![dict size $drivers]} {
    error "no clock net drives a register in $database"
}
set driver_lines {}
foreach master [lsort [dict keys $drivers]] {
    set counts [lsort -integer [dict get $drivers $master]]
    lappend driver_lines [format "%-28s %6d %8d %8d %8d" $master [llength $counts] \
        [tcl::mathop::+ {*}$counts] [lindex $counts [expr {[llength $counts] / 2}]] [lindex $counts end]]
}

set stream [open $report w]
puts $stream "corner $corner, [expr {$routed ? "extracted" : "placement estimate"}], $database"
puts $stream ""
puts $stream [format "%-18s %6s %8s %8s %8s %8s %8s" group pins min_ns mean_ns max_ns skew_ns off_mean]
puts $stream [join $lines \n]
puts $stream ""
puts $stream [format "worst clock slew, all            %.3f ns at %s" \
    $worst_slew(all) $worst_pin(all)]
foreach clock {clk hclk} {
    puts $stream [format "worst clock slew, %-4s registers %.3f ns at %s" $clock \
        $worst_slew($clock) $worst_pin($clock)]
}
puts $stream ""
puts $stream "register clock nets by driver"
puts $stream [format "%-28s %6s %8s %8s %8s" driver nets regs median max]
puts $stream [join $driver_lines \n]
close $stream
puts [join $lines \n]
puts [join $driver_lines \n]
puts "wrote $report"
