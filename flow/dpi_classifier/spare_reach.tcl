# ============================================================================
# spare_reach.tcl: spare island mix, reach bound and reach check
# ============================================================================

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------
# Every island holds the gate mix. The inverting gates are held at the
# drive that reaches the bound below, because their x1 cells do not
# (nor2_1 62 um, a21oi_1 47 um at ss). a21o_1 stands for and2 and or2 as
# well, with B1 left tied or A1 and A2 joined.
set spare_gate_mix {
    sky130_fd_sc_hd__inv_2      1
    sky130_fd_sc_hd__nand2_2    1
    sky130_fd_sc_hd__nor2_4     1
    sky130_fd_sc_hd__a21oi_4    1
    sky130_fd_sc_hd__a21o_1     1
    sky130_fd_sc_hd__buf_4      1
}
# The full islands add the flops, the clock gate and the rarer gates.
# xor2_1 and xnor2_1 reach about 45 um, so they drive a far load through
# the island's own buf_4.
set spare_full_mix {
    sky130_fd_sc_hd__inv_2      1
    sky130_fd_sc_hd__nand3_2    1
    sky130_fd_sc_hd__o21ai_4    1
    sky130_fd_sc_hd__xor2_1     1
    sky130_fd_sc_hd__xnor2_1    1
    sky130_fd_sc_hd__mux2_2     1
    sky130_fd_sc_hd__buf_8      1
    sky130_fd_sc_hd__sdfxtp_1   2
    sky130_fd_sc_hd__sdfrtp_1   1
    sky130_fd_sc_hd__sdlclkp_2  1
}
set spare_tie_cell   sky130_fd_sc_hd__conb_1
set spare_flop_match {sky130_fd_sc_hd__sdf*}

# ----------------------------------------------------------------------------
# Reach bound
# ----------------------------------------------------------------------------
# Manhattan distance (um) from a design cell to the farthest gate-mix cell
# of its nearest island. a21o_1, the one x1 gate of the mix, drives 192 um
# at ss within the slew limit. SPARE_REACH overrides it, for the check's own
# test.
set spare_reach 190.0
if {[info exists ::env(SPARE_REACH)]} {
    set spare_reach $::env(SPARE_REACH)
}

# ----------------------------------------------------------------------------
# Design cells and islands
# ----------------------------------------------------------------------------
# Macro gaps of each bank: the high macro's driver column between the two
# macros, as {lx ly ux uy} in database units
proc spare_gaps {block} {
    global sram_master
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        regexp {(rule|sess)_b([01])_(lo|hi)} [$inst getName] -> table bank half
        dict lappend banks ${table}_$bank [$inst getBBox]
    }
    set gaps {}
    dict for {bank boxes} $banks {
        lassign $boxes first second
        lappend gaps [list [expr {min([$first xMax], [$second xMax])}] [$first yMin] \
                           [expr {max([$first xMin], [$second xMin])}] [$first yMax]]
    }
    return $gaps
}

# Standard cells of the design as {name x y} in um, those in a macro gap
# apart. Macros, taps, fill and the spares take no part.
proc spare_design_cells {block} {
    set dbu  [$block getDefUnits]
    set gaps [spare_gaps $block]
    set cells {}
    set in_gaps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gap 0
        foreach span $gaps {
            lassign $span lx ly ux uy
            if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
                set gap 1
            }
        }
        set cell [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$gap} {
            lappend in_gaps $cell
        } else {
            lappend cells $cell
        }
    }
    return [list $cells $in_gaps]
}

# Extremes of x + y and x - y over a list of points, so that the largest
# Manhattan distance from any point to the list is four subtractions
proc spare_extremes {points} {
    set sum_min Inf
    set sum_max -Inf
    set diff_min Inf
    set diff_max -Inf
    foreach point $points {
        lassign $point x y
        set sum_min  [expr {min($sum_min, $x + $y)}]
        set sum_max  [expr {max($sum_max, $x + $y)}]
        set diff_min [expr {min($diff_min, $x - $y)}]
        set diff_max [expr {max($diff_max, $x - $y)}]
    }
    return [list $sum_min $sum_max $diff_min $diff_max]
}

proc spare_distance {x y extremes} {
    lassign $extremes sum_min sum_max diff_min diff_max
    set sum  [expr {$x + $y}]
    set diff [expr {$x - $y}]
    return [expr {max($sum_max - $sum, $sum - $sum_min, $diff_max - $diff, $diff - $diff_min)}]
}

# Gate-mix cell centres of each island in the database, and whether the
# island is a full one (it holds a clock gate)
proc spare_islands {block} {
    global spare_gate_mix
    set dbu   [$block getDefUnits]
    set gates [dict keys $spare_gate_mix]
    set points {}
    set full   {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.+)_(\d+)$} [$inst getName] -> island]} continue
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            dict set full $island 1
        }
        if {$master ni $gates} continue
        set box [$inst getBBox]
        dict lappend points $island [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set count 0
    foreach {master number} $spare_gate_mix {
        incr count $number
    }
    set islands {}
    dict for {island list} $points {
        if {[llength $list] < $count} {
            error "spare_reach: island $island holds [llength $list] gate-mix cells, fewer than $count"
        }
        lappend islands [list $island [dict exists $full $island] [spare_extremes $list]]
    }
    return $islands
}

# Nearest island of a point by the distance above, as {island distance}
proc spare_nearest_island {x y islands {full_only 0}} {
    set best ""
    set best_distance Inf
    foreach entry $islands {
        lassign $entry island full extremes
        if {$full_only && !$full} continue
        set distance [spare_distance $x $y $extremes]
        if {$distance < $best_distance} {
            set best $island
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# ----------------------------------------------------------------------------
# Reach check
# ----------------------------------------------------------------------------
# Writes the report and fails when the farthest design cell outside the
# macro gaps lies beyond the bound, or when there is nothing to measure
proc spare_reach_check {block report} {
    global spare_reach spare_flop_match
    lassign [spare_design_cells $block] cells in_gaps
    set islands [spare_islands $block]
    if {![llength $cells] || ![llength $islands]} {
        error "spare_reach: [llength $cells] design cells and [llength $islands] islands to measure"
    }
    set full_count 0
    foreach entry $islands {
        incr full_count [lindex $entry 1]
    }
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $spare_flop_match [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            dict set registers [$inst getName] 1
        }
    }

    set far_name ""
    set far_island ""
    set far_distance -1.0
    set full_name ""
    set full_island ""
    set full_distance -1.0
    set over 0
    foreach cell $cells {
        lassign $cell name x y
        lassign [spare_nearest_island $x $y $islands] island distance
        if {$distance > $spare_reach} {
            incr over
        }
        if {$distance > $far_distance} {
            set far_name $name
            set far_island $island
            set far_distance $distance
        }
        if {$full_count && [dict exists $registers $name]} {
            lassign [spare_nearest_island $x $y $islands 1] island distance
            if {$distance > $full_distance} {
                set full_name $name
                set full_island $island
                set full_distance $distance
            }
        }
    }
    set gap_name ""
    set gap_island ""
    set gap_distance -1.0
    foreach cell $in_gaps {
        lassign $cell name x y
        lassign [spare_nearest_island $x $y $islands] island distance
        if {$distance > $gap_distance} {
            set gap_name $name
            set gap_island $island
            set gap_distance $distance
        }
    }

    set lines {}
    lappend lines "# Spare island reach, written by flow/dpi_classifier/spare_reach.tcl"
    lappend lines "# Manhattan distance from each design cell to the farthest gate-mix cell of its nearest island"
    lappend lines [format "%-28s %s" bound_um [format %.1f $spare_reach]]
    lappend lines [format "%-28s %d" islands [llength $islands]]
    lappend lines [format "%-28s %d" full_islands $full_count]
    lappend lines [format "%-28s %d" design_cells [llength $cells]]
    lappend lines [format "%-28s %d" cells_over_bound $over]
    lappend lines [format "%-28s %s %.1f um from %s" farthest_cell $far_name $far_distance $far_island]
    if {$full_count} {
        lappend lines [format "%-28s %s %.1f um from %s" farthest_register_from_full $full_name $full_distance $full_island]
    }
    lappend lines [format "%-28s %d" gap_cells [llength $in_gaps]]
    if {[llength $in_gaps]} {
        lappend lines [format "%-28s %s %.1f um from %s" farthest_gap_cell $gap_name $gap_distance $gap_island]
    }
    set verdict [expr {$over ? "FAIL" : "PASS"}]
    lappend lines [format "%s spare_reach: farthest cell %.1f um, bound %.1f um, %d cells over" \
        $verdict $far_distance $spare_reach $over]

    file mkdir [file dirname $report]
    set stream [open $report w]
    puts $stream [join $lines \n]
    close $stream
    foreach line [lrange $lines 2 end-1] {
        puts "spare_reach: $line"
    }
    puts [lindex $lines end]
    if {$over} {
        error "spare_reach: $over design cells lie beyond $spare_reach um of an island, farthest $far_name at [format %.1f $far_distance] um"
    }
    return $far_distance
}
