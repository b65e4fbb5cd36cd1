# ============================================================================
# scan.tcl: scan flop replacement and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
# Every sky130_fd_sc_hd__df* flop becomes its sky130_fd_sc_hd__sdf* twin,
# which has the same pins plus SCD and SCE. The instance keeps its name and
# connections; SCD and SCE wait for stitching, so that the 3,000-load scan
# enable does not slow the repairs inside timing-driven placement.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} [[$inst getMaster] getName] -> base]} {
            lappend flops $inst $base
        }
    }

    set count 0
    foreach {inst base} $flops {
        set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
        if {$scan_master eq "NULL"} {
            error "[$inst getName]: sky130_fd_sc_hd__$base has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        incr count
    }
    puts "replaced $count flops with scan flops"
    return $count
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The port that clocks a flop, traced back through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A flop whose Q feeds exactly one pin, the D of another flop, is taken as the
# first stage of a synchronizer or reset synchronizer and never ends a chain.
# Buffers and inverters with a single load on the way count as the same net:
# a placement buffer between u_irq_sync's two stages hid the first one, the
# hclk chain ended on it, and sign-off's crossings check failed (run-4).
proc first_stage {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return 0
    }
    set net [$q getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return 0
        }
        set load   [lindex $loads 0]
        set driven [$load getInst]
        if {[[$load getMTerm] getName] eq "D"} {
            return [expr {[$driven findITerm SCD] ne "NULL"}]
        }
        if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$driven getMaster] getName]]} {
            return 0
        }
        set output [$driven findITerm X]
        if {$output eq "NULL"} {
            set output [$driven findITerm Y]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return 0
        }
        set net [$output getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Flops are cut into horizontal bands of equal count, one chain a band, and
# each band is walked west to east in 20 um columns, up one column and down
# the next, so that every chain runs from the west edge to the east edge.
proc chain_order {flops chains} {
    set dbu [[ord::get_db_block] getDefUnits]
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set located [lsort -real -index 2 $located]
    set total [llength $located]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set keyed {}
        foreach entry [lrange $located $first $last] {
            lassign $entry inst x y
            set column [expr {int($x / 20.0)}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $inst $column $key]
        }
        set band {}
        foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
            lappend band [lindex $entry 0]
        }
        lappend ordered $band
    }
    return $ordered
}

# Each chain ends on the flop nearest its scan output, taken from any band,
# because a band's east end can lie far from the pin where no flop stands.
proc chain_ends {bands first_chain} {
    set block [ord::get_db_block]
    set chain $first_chain
    set ended {}
    foreach band $bands {
        set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach other $bands {
            foreach inst $other {
                if {$inst in $ended || [first_stage $inst]} continue
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
        }
        lappend ended $best
        incr chain
    }

    set result {}
    foreach band $bands end $ended {
        set kept {}
        foreach inst $band {
            if {$inst ni $ended} {
                lappend kept $inst
            }
        }
        lappend kept $end
        lappend result $kept
    }
    return $result
}

proc connect_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]

    # Never end on a synchronizer's first stage
    set last [expr {[llength $flops] - 1}]
    for {set i $last} {$i >= 0 && [first_stage [lindex $flops $i]]} {incr i -1} {}
    if {$i < 0} {
        error "chain to $scan_out has no flop that can end it"
    }
    if {$i != $last} {
        set chosen [lindex $flops $i]
        set flops [lreplace $flops $i $i]
        lappend flops $chosen
    }

    set source [[$block findBTerm $scan_in] getNet]
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $source
        set q [$inst findITerm Q]
        set source [$q getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $source
        }
    }

    # The RTL ties the scan output low; the last flop now drives it
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    $port disconnect
    $port connect $source
    foreach iterm [$tied getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $tied
    return [llength $flops]
}

proc remove_idle_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

# Eight chains: the clk flops in core_chains bands on scan_in/scan_out 0 and
# up, and the hclk flops in one chain on the last pair. Every SCE joins the
# scan enable port.
proc stitch_scan_chains {enable_port core_chains fabric_chains report} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set domain(clk) {}
    set domain(hclk) {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        [$inst findITerm SCE] connect $enable
        set port [clock_port [$inst findITerm CLK]]
        if {![info exists domain($port)]} {
            error "[$inst getName] is clocked from '$port', which has no chain"
        }
        lappend domain($port) $inst
    }

    set stream [open $report w]
    puts $stream [format "%-6s %-6s %-12s %-12s %s" chain clock scan_in scan_out flops]
    set index 0
    foreach {clock chains} [list clk $core_chains hclk $fabric_chains] {
        foreach flops [chain_ends [chain_order $domain($clock) $chains] $index] {
            set length [connect_chain $flops "scan_in\[$index\]" "scan_out\[$index\]"]
            puts $stream [format "%-6d %-6s %-12s %-12s %d" $index $clock \
                "scan_in\[$index\]" "scan_out\[$index\]" $length]
            incr index
        }
    }
    close $stream
    remove_idle_ties
    puts "stitched $index chains, see $report"
}
