# ============================================================================
# spares.tcl: spare-cell islands for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------
# Every island holds the same mix. Its flops are the design's two scan flop
# types, its clock gate the design's own, and the gates cover a small
# change of next-state or enable logic without another island's help.
set spare_mix {
    sky130_fd_sc_hd__sdfxtp_1   3
    sky130_fd_sc_hd__sdfrtp_1   1
    sky130_fd_sc_hd__sdlclkp_2  1
    sky130_fd_sc_hd__nand2_1    2
    sky130_fd_sc_hd__nor2_1     2
    sky130_fd_sc_hd__and2_1     1
    sky130_fd_sc_hd__or2_1      1
    sky130_fd_sc_hd__xor2_1     1
    sky130_fd_sc_hd__xnor2_1    1
    sky130_fd_sc_hd__nand3_1    1
    sky130_fd_sc_hd__nor3_1     1
    sky130_fd_sc_hd__a21oi_1    1
    sky130_fd_sc_hd__o21ai_1    1
    sky130_fd_sc_hd__mux2_1     1
    sky130_fd_sc_hd__inv_2      2
    sky130_fd_sc_hd__buf_2      1
    sky130_fd_sc_hd__buf_8      1
}
set spare_tie_cell   sky130_fd_sc_hd__conb_1
set spare_flop_match {sky130_fd_sc_hd__sdf*}

# Islands placed from the register density, beside the fixed ones below,
# and up to four more where a register lies beyond the reach aim (um)
set spare_free_islands  16
set spare_added_islands 4
set spare_reach_aim     150.0
set spare_row_span     40.0
set spare_row_reach    8

# The band in front of each macro's channel edge holds the SRAM pin buffers
# and the logic on their nets, and takes no spare (um). An island 35 um from
# the session macro u_sess_b1_hi pushed that logic into the edge's gcells,
# and the first global route overflowed there by 4 (run-15).
set spare_pin_band     50.0

proc spare_um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Fixed islands
# ----------------------------------------------------------------------------
# One under the AHB and interrupt pins, one at the verdict output
# registers, and one in the channel in front of each bank's pin edge, at
# the middle of its two macros.
set islands {}
set core      [$block getCoreArea]
set core_top  [expr {[$core yMax] / double($dbu)}]

set total 0.0
set count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(ahb_|irq$)} [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr count
}
if {!$count} {
    error "spares: no AHB or interrupt pins found"
}
lappend islands ahb [expr {$total / $count}] [expr {$core_top - 20.0}]

# Verdict registers: the flop behind each verdict output, through the
# buffers that placement put on the way to the pins
proc spare_port_register {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        if {[$driver findITerm A] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set total_x 0.0
set total_y 0.0
set count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^verdict_(data|valid)} [$bterm getName]]} continue
    set register [spare_port_register [$bterm getNet]]
    if {$register eq ""} {
        puts "spares: no register found behind [$bterm getName]"
        continue
    }
    lassign [$register getLocation] x y
    set total_x [expr {$total_x + $x / double($dbu)}]
    set total_y [expr {$total_y + $y / double($dbu)}]
    incr count
}
if {$count < 33} {
    error "spares: found $count of the 33 verdict output registers"
}
lappend islands verdict [expr {$total_x / $count}] [expr {$total_y / $count}]

# Bank pin edges, just beyond the pin band below
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {(rule|sess)_b([01])_(lo|hi)} [$inst getName] -> table bank half
    dict lappend banks ${table}_$bank [$inst getBBox]
}
dict for {bank boxes} $banks {
    lassign $boxes first second
    set x [expr {([$first xMin] + [$first xMax] + [$second xMin] + [$second xMax]) / 4.0 / $dbu}]
    if {[$first yMin] > [$core yMin] + [spare_um 100]} {
        set y [expr {[$first yMin] / double($dbu) - $spare_pin_band - 10.0}]
    } else {
        set y [expr {[$first yMax] / double($dbu) + $spare_pin_band + 10.0}]
    }
    lappend islands $bank $x $y
}
set fixed_count [expr {[llength $islands] / 3}]

# ----------------------------------------------------------------------------
# Islands by register density
# ----------------------------------------------------------------------------
# Each free island starts at the register farthest from every island so far,
# moves to its group's mean for ten passes, and then steps toward its
# group's farthest register, so that the largest distance shrinks. The
# passes are deterministic, so a placement always gives the same islands.
# Registers in a bank's macro gap (the high macro's driver column) take no
# part: the gap is no logic region, and no island can stand there.
set gaps {}
dict for {bank boxes} $banks {
    lassign $boxes first second
    lappend gaps [list [expr {min([$first xMax], [$second xMax])}] [$first yMin] \
                       [expr {max([$first xMin], [$second xMin])}] [$first yMax]]
}
set registers {}
set in_gaps 0
foreach inst [$block getInsts] {
    if {![string match $spare_flop_match [[$inst getMaster] getName]]} continue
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
    if {$gap} {
        incr in_gaps
        continue
    }
    lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "spares: $in_gaps registers in the macro gaps left out of the island placement"
set centers {}
foreach {name x y} $islands {
    lappend centers [list $x $y]
}

proc spare_nearest {point centers} {
    lassign $point px py
    set best -1
    set best_distance Inf
    set index 0
    foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($px - $cx, $py - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

while {[llength $centers] < $fixed_count + $spare_free_islands} {
    set farthest ""
    set farthest_distance -1.0
    foreach point $registers {
        set distance [lindex [spare_nearest $point $centers] 1]
        if {$distance > $farthest_distance} {
            set farthest $point
            set farthest_distance $distance
        }
    }
    lappend centers $farthest
}

set best_centers $centers
set best_reach Inf
for {set pass 0} {$pass < 40} {incr pass} {
    set groups [dict create]
    set reach 0.0
    foreach point $registers {
        lassign [spare_nearest $point $centers] index distance
        dict lappend groups $index $point
        set reach [expr {max($reach, $distance)}]
    }
    if {$reach < $best_reach} {
        set best_reach   $reach
        set best_centers $centers
    }
    for {set index $fixed_count} {$index < [llength $centers]} {incr index} {
        if {![dict exists $groups $index]} continue
        lassign [lindex $centers $index] cx cy
        set group [dict get $groups $index]
        if {$pass < 10} {
            set sum_x 0.0
            set sum_y 0.0
            foreach point $group {
                lassign $point px py
                set sum_x [expr {$sum_x + $px}]
                set sum_y [expr {$sum_y + $py}]
            }
            lset centers $index [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        } else {
            set far_x $cx
            set far_y $cy
            set far 0.0
            foreach point $group {
                lassign $point px py
                set distance [expr {hypot($px - $cx, $py - $cy)}]
                if {$distance > $far} {
                    set far $distance
                    set far_x $px
                    set far_y $py
                }
            }
            lset centers $index [list [expr {$cx + 0.3 * ($far_x - $cx)}] [expr {$cy + 0.3 * ($far_y - $cy)}]]
        }
    }
}
set free [lsort -real -index 0 [lrange $best_centers $fixed_count end]]
set index 0
foreach center $free {
    lappend islands logic_[incr index] {*}$center
}
puts [format "spares: %d islands from the register density, farthest register %.1f um from its centre" \
    [expr {[llength $islands] / 3}] $best_reach]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Sites held by macros, taps, keep-outs and soft blockages are taken, by
# row. Logic from global placement is not: the islands are placed first and
# fixed, and detailed placement legalizes the logic around them. Every row
# is kept, since an island may move from its centre to fit.
set row_y0     Inf
set row_height 0
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set row_y0     [expr {min($row_y0, $ry)}]
    set row_height [[$row getSite] getHeight]
}
set taken [dict create]
proc spare_take {lx ly ux uy} {
    global taken row_y0 row_height
    set first [expr {max(0, int(floor(double($ly - $row_y0) / $row_height)) - 1)}]
    set last  [expr {int(ceil(double($uy - $row_y0) / $row_height))}]
    for {set index $first} {$index <= $last} {incr index} {
        set y [expr {$row_y0 + $index * $row_height}]
        if {$y < $uy && $y + $row_height > $ly} {
            dict lappend taken $y [list $lx $ux]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# The pin band spans each bank's two macros and the gap between them, and
# the gap itself holds the driver column of the high macro's left-edge pins.
dict for {bank boxes} $banks {
    lassign $boxes first second
    set lx [expr {min([$first xMin], [$second xMin]) - [spare_um $macro_halo]}]
    set ux [expr {max([$first xMax], [$second xMax]) + [spare_um $macro_halo]}]
    if {[$first yMin] > [$core yMin] + [spare_um 100]} {
        spare_take $lx [expr {[$first yMin] - [spare_um $spare_pin_band]}] $ux [$first yMin]
    } else {
        spare_take $lx [$first yMax] $ux [expr {[$first yMax] + [spare_um $spare_pin_band]}]
    }
    spare_take [expr {min([$first xMax], [$second xMax])}] [$first yMin] \
        [expr {max([$first xMin], [$second xMin])}] [$first yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_free {y lx ux} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span tx ux_taken
        if {$lx < $ux_taken && $ux > $tx} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Cells, ties and placement
# ----------------------------------------------------------------------------
# Each island's rows are filled from the row nearest its centre outward, in
# a window of the span above. The tie cell keeps one free site on each side
# (npc.2 beside some cells). Inputs hang on the island's tie-low net and
# outputs stay open. Gates, ties and their nets are marked do-not-touch, so
# that no repair resizes, buffers or removes them. The flops are not: a
# do-not-touch flop stops the tree builder, and with its clock pin on the tie
# net no clock reaches it.
set database [ord::get_db]

# Sites for the island's cells around one centre, or none if they do not
# all fit there
proc spare_sites {cells cx cy} {
    global block database dbu taken spare_tie_cell spare_row_span spare_row_reach
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        set row_box [$row getBBox]
        if {[$row_box xMin] > [spare_um [expr {$cx - $spare_row_span / 2}]]
            || [$row_box xMax] < [spare_um [expr {$cx + $spare_row_span / 2}]]} continue
        set offset [expr {abs($ry / double($dbu) - $cy)}]
        if {$offset > $spare_row_reach * 2.72} continue
        lappend rows [list $offset $row]
    }
    set rows  [lsort -real -index 0 $rows]
    set sites {}
    set held  {}
    set placed 0
    foreach entry $rows {
        set row  [lindex $entry 1]
        lassign [$row getOrigin] rx ry
        set site [[$row getSite] getWidth]
        set x    [expr {$rx + (([spare_um [expr {$cx - $spare_row_span / 2}]] - $rx) / $site) * $site}]
        set end  [spare_um [expr {$cx + $spare_row_span / 2}]]
        while {$placed < [llength $cells] && $x < $end} {
            set master_name [lindex $cells $placed 0]
            set width [[$database findMaster $master_name] getWidth]
            set pad   [expr {$master_name eq $spare_tie_cell ? $site : 0}]
            set right [expr {$x + $width + 2 * $pad}]
            if {![spare_free $ry $x $right] || ![spare_clear $held $ry $x $right]} {
                incr x $site
                continue
            }
            lappend sites [list [expr {$x + $pad}] $ry [$row getOrient]]
            lappend held [list $ry $x $right]
            set x $right
            incr placed
        }
        if {$placed == [llength $cells]} {
            return [list $sites $held]
        }
    }
    return {}
}

proc spare_clear {held y lx ux} {
    foreach span $held {
        lassign $span hy hx hux
        if {$hy == $y && $lx < $hux && $ux > $hx} {
            return 0
        }
    }
    return 1
}

# An island whose centre lies on a macro, a keep-out, the pin band or a row
# end moves to the nearest centre where it fits, on a 20 um grid up to
# 200 um away, nearest first.
set spare_steps {}
for {set step_y -10} {$step_y <= 10} {incr step_y} {
    for {set step_x -10} {$step_x <= 10} {incr step_x} {
        if {hypot($step_x, $step_y) <= 10.0} {
            lappend spare_steps [list [expr {hypot($step_x, $step_y)}] [expr {20.0 * $step_x}] [expr {20.0 * $step_y}]]
        }
    }
}
set spare_steps [lsort -real -index 0 $spare_steps]
proc spare_island {island cx cy} {
    global block database taken spare_mix spare_tie_cell spare_flop_match spare_steps untouched
    set cells {}
    lappend cells [list $spare_tie_cell spare_${island}_tie]
    set number 0
    foreach {master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list $master spare_${island}_[incr number]]
        }
    }

    set found {}
    foreach step $spare_steps {
        lassign $step distance dx dy
        set found [spare_sites $cells [expr {$cx + $dx}] [expr {$cy + $dy}]]
        if {[llength $found]} break
    }
    if {![llength $found]} {
        error "spares: no room for island $island near ($cx, $cy)"
    }
    lassign $found sites held
    if {$dx != 0 || $dy != 0} {
        puts [format "spares: %-16s moved by (%.0f, %.0f) um to fit" $island $dx $dy]
    }

    set tie_net [odb::dbNet_create $block spare_${island}_tie_lo_net]
    foreach cell $cells location $sites span $held {
        lassign $cell master_name name
        lassign $location x y orient
        lassign $span ry lx ux
        set inst [odb::dbInst_create $block [$database findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $ry [list $lx $ux]
        if {$master_name eq $spare_tie_cell} {
            [$inst findITerm LO] connect $tie_net
            lappend untouched $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {![string match $spare_flop_match $master_name]} {
                lappend untouched $inst
            }
        }
    }
    lappend untouched $tie_net
    puts [format "spares: %-16s x %7.1f y %6.1f um, %d cells" $island [expr {$cx + $dx}] \
        [expr {$cy + $dy}] [llength $cells]]
    return [list [expr {$cx + $dx}] [expr {$cy + $dy}] [llength $cells]]
}

set spare_count 0
set untouched {}
set placed_centres {}
foreach {island cx cy} $islands {
    lassign [spare_island $island $cx $cy] x y count
    lappend placed_centres [list $x $y]
    incr spare_count $count
}

# An island at the farthest register, while any register lies beyond the
# reach aim as placed. The fixed islands do not move, and an island that
# had to move to fit leaves its registers further away.
set island_count [expr {[llength $islands] / 3}]
set last_farthest ""
while {1} {
    set farthest ""
    set placed_reach -1.0
    foreach point $registers {
        set distance [lindex [spare_nearest $point $placed_centres] 1]
        if {$distance > $placed_reach} {
            set farthest $point
            set placed_reach $distance
        }
    }
    # An island that could not stand near its register leaves that register
    # the farthest, and another would not help
    if {$placed_reach <= $spare_reach_aim || $farthest eq $last_farthest
        || $island_count >= $fixed_count + $spare_free_islands + $spare_added_islands} break
    set last_farthest $farthest
    incr island_count
    lassign [spare_island logic_[expr {$island_count - $fixed_count}] {*}$farthest] x y count
    lappend placed_centres [list $x $y]
    incr spare_count $count
}
puts [format "spares: %d islands, farthest register %.1f um from its island as placed" \
    $island_count $placed_reach]

# Supplies first: global_connect passes over a do-not-touch cell
global_connect
foreach object $untouched {
    $object setDoNotTouch true
}
puts "spares: $spare_count cells"
