# ============================================================================
# check_place.tcl: constraint, macro and supply checks of the placed block
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl

set_thread_count $threads
# CHECK_DB stands in for the placed database in the check's failing case
read_stage [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $place_db}]
estimate_parasitics -placement

set failures {}
proc verdict {name passed detail} {
    global failures
    puts [format "%-5s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        lappend failures $name
    }
}

# ----------------------------------------------------------------------------
# Constraints in each mode
# ----------------------------------------------------------------------------
# The warnings of check_setup with the pins listed below each
proc setup_warnings {log} {
    set warnings {}
    foreach line [split $log \n] {
        if {[regexp {^Warning: (.*)$} $line -> text]} {
            lappend warnings [list $text {}]
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [llength $warnings]} {
            set last [lindex $warnings end]
            lset warnings end [list [lindex $last 0] [concat [lindex $last 1] [list $pin]]]
        }
    }
    return $warnings
}

# Port 1 of every SRAM is unused, and the SRAM wrapper ties its clk1 low, so
# those pins have no clock by design. An unclocked pin that is anything else,
# or a clk1 that is not driven by a tie cell's LO output, still fails.
proc tied_port1_clock {pin} {
    if {![regexp {^(.*)/clk1$} $pin -> inst_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        return 0
    }
    set net [[$inst findITerm clk1] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[string match *__conb_* [[[$iterm getInst] getMaster] getName]]
                          && [[$iterm getMTerm] getName] eq "LO"}]
        }
    }
    return 0
}

# Spare cells have every input on their island's tie-low net, clock pins
# included, so their flops are unclocked and their inputs unconstrained by
# design. Any other pin in those warnings still fails.
proc tied_spare_pin {pin} {
    if {![regexp {^(spare_[^/]+)/([^/]+)$} $pin -> inst_name pin_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_lo_net [$net getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[string match *__conb_* [[[$iterm getInst] getMaster] getName]]
                          && [[$iterm getMTerm] getName] eq "LO"}]
        }
    }
    return 0
}

# The functional false path from scan_in leaves the SCD pin at the head of
# each chain with no path in that mode. Such a pin passes when its net leads
# back to a scan_in port through buffers; the scan input check proves that
# nothing else is cut.
proc scan_input_head {pin} {
    if {![regexp {^(.*)/SCD$} $pin -> inst_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm SCD] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]]} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
                [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# A warning while reading (a name that matches nothing) fails the mode. rst_n
# has no input delay by design, so check_setup runs without -no_input_delay.
foreach {mode file} [list func $sdc_func shift $sdc_shift] {
    set failed [catch {read_constraints $file} message]
    verdict "sdc_names/$mode" [expr {!$failed}] [expr {$failed ? $message : $file}]

    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set left {}
    set tied 0
    set heads 0
    foreach warning [setup_warnings $log] {
        lassign $warning text pins
        if {[string match {*unclocked register/latch pins*} $text] && [llength $pins]} {
            set others [lmap pin $pins {expr {[tied_port1_clock $pin] || [tied_spare_pin $pin] ? [continue] : $pin}}]
            incr tied [expr {[llength $pins] - [llength $others]}]
            if {![llength $others]} continue
            set text "$text ([llength $others] not a tied SRAM clk1 or spare pin: [lrange $others 0 4])"
        }
        if {[string match {*unconstrained endpoints*} $text] && [llength $pins]} {
            set others {}
            foreach pin $pins {
                if {[tied_spare_pin $pin]} {
                    incr tied
                } elseif {$mode eq "func" && [scan_input_head $pin]} {
                    incr heads
                } else {
                    lappend others $pin
                }
            }
            if {![llength $others]} continue
            set text "$text ([llength $others] not a tied spare pin or a chain head on scan_in: [lrange $others 0 4])"
        }
        lappend left $text
    }
    set clean "clean, $tied tied SRAM clk1 and spare pins without a clock or constraint"
    if {$heads} {
        append clean ", $heads chain heads cut by the scan_in false path"
    }
    verdict "check_setup/$mode" [expr {![llength $left]}] [expr {[llength $left] ? [join $left "; "] : $clean}]
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
set failed [catch {check_placement -verbose} message]
verdict check_placement [expr {!$failed}] [expr {$failed ? $message : "clean"}]

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"

foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set status [$inst getPlacementStatus]
    set fixed [expr {$status in {FIRM LOCKED COVER}}]
    verdict macro_legal/$name [expr {$inside && $on_grid && $fixed}] \
        "inside $inside, on grid $on_grid, status $status"
}

set overlaps {}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]
            && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            lappend overlaps "[$a getName]/[$b getName]"
        }
    }
}
verdict macro_overlap [expr {![llength $overlaps]}] \
    [expr {[llength $overlaps] ? $overlaps : "none"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    verdict check_power_grid/$net [expr {!$failed}] [expr {$failed ? $message : "connected"}]
}

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $floating]}] \
    "[llength $floating] unconnected [lrange $floating 0 4]"

if {[llength $failures]} {
    error "[llength $failures] checks failed: $failures"
}
puts "all placed-design checks passed"
