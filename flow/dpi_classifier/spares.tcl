# ============================================================================
# spares.tcl: spare-cell islands for metal-only changes
# ============================================================================
source flow/dpi_classifier/spare_reach.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Full islands placed from the register density, beside the fixed ones
set spare_free_islands 4

# Gate islands aim a little inside the bound (um), since the second
# detailed placement still moves the logic by a few um
set spare_reach_margin 5.0
set spare_reach_aim    [expr {$spare_reach - $spare_reach_margin}]
set spare_lattice      [expr {$spare_reach_aim - 12.0}]
set spare_full_span    40.0
set spare_gate_span    16.0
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
# Fixed full islands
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
# Full islands by register density
# ----------------------------------------------------------------------------
# Each density island starts at the register farthest from every island so far,
# moves to its group's mean for ten passes, and then steps toward its
# group's farthest register, so that the largest distance shrinks. The
# passes are deterministic, so a placement always gives the same islands.
# Registers in a bank's macro gap (the high macro's driver column) take no
# part: the gap is no logic region, and no island can stand there.
set gaps [spare_gaps $block]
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
# row. The logic is not: the islands are fixed on its sites, and detailed
# placement moves it aside. Every row is kept, since an island may move
# from its centre to fit.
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
# Island sites
# ----------------------------------------------------------------------------
# Each island's rows are filled from the row nearest its centre outward, in
# a window of the given span. The tie cell keeps one free site on each side
# (npc.2 beside some cells). Sites are held as soon as an island is
# planned, so that no later island takes them.
set database [ord::get_db]

proc spare_clear {held y lx ux} {
    foreach span $held {
        lassign $span hy hx hux
        if {$hy == $y && $lx < $hux && $ux > $hx} {
            return 0
        }
    }
    return 1
}

# Sites for the island's cells around one centre, or none if they do not
# all fit there
proc spare_sites {cells cx cy span} {
    global block database dbu spare_tie_cell spare_row_reach
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        set row_box [$row getBBox]
        if {[$row_box xMin] > [spare_um [expr {$cx - $span / 2}]]
            || [$row_box xMax] < [spare_um [expr {$cx + $span / 2}]]} continue
        set offset [expr {abs($ry / double($dbu) - $cy)}]
        if {$offset > $spare_row_reach * 2.72} continue
        lappend rows [list $offset $row $row_box]
    }
    set rows  [lsort -real -index 0 $rows]
    set sites {}
    set held  {}
    set placed 0
    foreach entry $rows {
        set row  [lindex $entry 1]
        lassign [$row getOrigin] rx ry
        set site [[$row getSite] getWidth]
        set x    [expr {$rx + (([spare_um [expr {$cx - $span / 2}]] - $rx) / $site) * $site}]
        set end  [spare_um [expr {$cx + $span / 2}]]
        while {$placed < [llength $cells] && $x < $end} {
            set master_name [lindex $cells $placed 0]
            set width [[$database findMaster $master_name] getWidth]
            set pad   [expr {$master_name eq $spare_tie_cell ? $site : 0}]
            set right [expr {$x + $width + 2 * $pad}]
            if {$right > [[lindex $entry 2] xMax]} break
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

# An island whose centre lies on a macro, a keep-out, the pin band or a row
# end moves to the nearest centre where it fits, on a 10 um grid up to
# 150 um away, nearest first.
set spare_steps {}
for {set step_y -15} {$step_y <= 15} {incr step_y} {
    for {set step_x -15} {$step_x <= 15} {incr step_x} {
        if {abs($step_x) + abs($step_y) <= 15} {
            lappend spare_steps [list [expr {abs($step_x) + abs($step_y)}] [expr {10.0 * $step_x}] [expr {10.0 * $step_y}]]
        }
    }
}
set spare_steps [lsort -real -index 0 $spare_steps]

# Plan of one island: its cells, their sites and the extremes of its
# gate-mix cells, or an empty list if it fits nowhere near the centre
proc spare_plan {island cx cy full} {
    global database dbu taken spare_gate_mix spare_full_mix spare_tie_cell spare_steps
    global spare_full_span spare_gate_span
    set cells {}
    lappend cells [list $spare_tie_cell spare_${island}_tie]
    set number 0
    set mix [expr {$full ? [concat $spare_gate_mix $spare_full_mix] : $spare_gate_mix}]
    foreach {master count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list $master spare_${island}_[incr number]]
        }
    }
    set span [expr {$full ? $spare_full_span : $spare_gate_span}]

    set found {}
    foreach step $spare_steps {
        lassign $step distance dx dy
        set found [spare_sites $cells [expr {$cx + $dx}] [expr {$cy + $dy}] $span]
        if {[llength $found]} break
    }
    if {![llength $found]} {
        return {}
    }
    lassign $found sites held
    foreach span $held {
        lassign $span ry lx ux
        dict lappend taken $ry [list $lx $ux]
    }

    set gates [dict keys $spare_gate_mix]
    set points {}
    foreach cell $cells location $sites {
        lassign $location x y
        set master [$database findMaster [lindex $cell 0]]
        if {[lindex $cell 0] ni $gates} continue
        lappend points [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] \
                             [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
    }
    return [list $island [expr {$cx + $dx}] [expr {$cy + $dy}] $cells $sites [spare_extremes $points]]
}

# ----------------------------------------------------------------------------
# Full islands
# ----------------------------------------------------------------------------
set plans {}
foreach {island cx cy} $islands {
    set plan [spare_plan $island $cx $cy 1]
    if {![llength $plan]} {
        error "spares: no room for island $island near ($cx, $cy)"
    }
    lappend plans $plan
}
set full_count [llength $plans]

# ----------------------------------------------------------------------------
# Gate islands
# ----------------------------------------------------------------------------
# Candidates stand on a diamond lattice, the tiling of Manhattan circles,
# at the aim less the island's own extent. One is kept where it brings a
# design cell within the aim that no island so far covers, in lattice
# order. Islands are then added at the farthest cell while any lies beyond
# the aim, and last an island is dropped when every cell it covers has
# another island within the aim. Every step is deterministic.
lassign [spare_design_cells $block] design_cells gap_cells
puts "spares: [llength $design_cells] design cells, [llength $gap_cells] in the macro gaps left out"

# Empty rows count as well, sampled every fourth row and every 20 um,
# because clock tree and repair buffers land there later. In a placement
# trial, 12 repair buffers of global route stood in the empty strip west of
# u_sess_b1_lo, up to 365 um from an island.
set keepouts [spare_gaps $block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set samples 0
set row_index 0
foreach row [$block getRows] {
    if {[incr row_index] % 4} continue
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + [spare_um 10.0]}]} {$x < [$box xMax]} {incr x [spare_um 20.0]} {
        set inside 0
        foreach span $keepouts {
            lassign $span lx ly ux uy
            if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        lappend design_cells [list [format "row site (%.0f, %.0f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr samples
    }
}
puts "spares: $samples row samples"

set reach {}
foreach cell $design_cells {
    lassign $cell name x y
    set best Inf
    foreach plan $plans {
        set best [expr {min($best, [spare_distance $x $y [lindex $plan 5]])}]
    }
    lappend reach $best
}

proc spare_cover {plan} {
    global design_cells reach spare_reach_aim
    set extremes [lindex $plan 5]
    set gain 0
    set index 0
    foreach cell $design_cells {
        lassign $cell name x y
        set distance [spare_distance $x $y $extremes]
        if {$distance < [lindex $reach $index]} {
            if {[lindex $reach $index] > $spare_reach_aim && $distance <= $spare_reach_aim} {
                incr gain
            }
            lset reach $index $distance
        }
        incr index
    }
    return $gain
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set gate_count 0
for {set column 0} {$core_lx + ($column - 1) * $spare_lattice < $core_ux} {incr column} {
    for {set row 0} {$core_ly + ($row - 1) * $spare_lattice < $core_uy} {incr row} {
        if {($column + $row) % 2} continue
        set cx [expr {min(max($core_lx + $column * $spare_lattice, $core_lx + $spare_gate_span / 2), $core_ux - $spare_gate_span / 2)}]
        set cy [expr {min(max($core_ly + $row * $spare_lattice, $core_ly + 3.0), $core_uy - 3.0)}]

        # Skip a candidate with no uncovered cell in reach before planning it
        set needed 0
        set index 0
        foreach cell $design_cells {
            lassign $cell name x y
            if {[lindex $reach $index] > $spare_reach_aim
                && abs($x - $cx) + abs($y - $cy) <= $spare_reach_aim} {
                set needed 1
                break
            }
            incr index
        }
        if {!$needed} continue
        set saved_taken $taken
        set plan [spare_plan gate_[expr {$gate_count + 1}] $cx $cy 0]
        if {![llength $plan]} continue
        set saved_reach $reach
        if {![spare_cover $plan]} {
            set taken $saved_taken
            set reach $saved_reach
            continue
        }
        lappend plans $plan
        incr gate_count
    }
}
puts "spares: $gate_count gate islands on the lattice"

set skipped {}
while {1} {
    set farthest -1
    set far_distance -1.0
    set index 0
    foreach distance $reach {
        if {$distance > $far_distance && ![dict exists $skipped $index]} {
            set farthest $index
            set far_distance $distance
        }
        incr index
    }
    if {$far_distance <= $spare_reach_aim} break
    lassign [lindex $design_cells $farthest] name x y

    # A cell that no island near it brings within the aim is left to the
    # reach check, which then fails
    set saved_taken $taken
    set saved_reach $reach
    set plan [spare_plan gate_[expr {$gate_count + 1}] $x $y 0]
    if {![llength $plan] || [spare_distance $x $y [lindex $plan 5]] > $spare_reach_aim} {
        set taken $saved_taken
        set reach $saved_reach
        dict set skipped $farthest 1
        puts [format "spares: no island brings %s within the aim, %.1f um from every island" $name $far_distance]
        continue
    }
    spare_cover $plan
    lappend plans $plan
    incr gate_count
    puts [format "spares: gate_%d added at %s, %.1f um from every island" $gate_count $name $far_distance]
}

# Covering islands of each cell, and the islands that no cell needs
set covers [lrepeat [llength $design_cells] 0]
set covered {}
foreach plan $plans {
    set extremes [lindex $plan 5]
    set list {}
    set index 0
    foreach cell $design_cells {
        lassign $cell name x y
        if {[spare_distance $x $y $extremes] <= $spare_reach_aim} {
            lset covers $index [expr {[lindex $covers $index] + 1}]
            lappend list $index
        }
        incr index
    }
    lappend covered $list
}
set kept {}
for {set index [expr {[llength $plans] - 1}]} {$index >= 0} {incr index -1} {
    set needed [expr {$index < $full_count}]
    foreach cell [lindex $covered $index] {
        if {[lindex $covers $cell] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        set kept [linsert $kept 0 [lindex $plans $index]]
    } else {
        foreach cell [lindex $covered $index] {
            lset covers $cell [expr {[lindex $covers $cell] - 1}]
        }
        puts "spares: [lindex $plans $index 0] dropped, every cell it covers has another island"
    }
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------
# Gate islands are numbered again in their kept order. Inputs hang on the
# island's tie-low net and outputs stay open. Gates, ties and their nets are
# marked do-not-touch, so that no repair resizes, buffers or removes them.
# The flops are not: a do-not-touch flop stops the tree builder, and with
# its clock pin on the tie net no clock reaches it.
set spare_count 0
set untouched {}
set gate_number 0
foreach plan $kept {
    lassign $plan island x y cells sites
    if {[string match gate_* $island]} {
        set name gate_[incr gate_number]
        set cells [lmap cell $cells {list [lindex $cell 0] [string map [list spare_${island}_ spare_${name}_] [lindex $cell 1]]}]
        set island $name
    }
    set tie_net [odb::dbNet_create $block spare_${island}_tie_lo_net]
    foreach cell $cells location $sites {
        lassign $cell master_name name
        lassign $location site_x site_y orient
        set inst [odb::dbInst_create $block [$database findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus FIRM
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
    incr spare_count [llength $cells]
    puts [format "spares: %-16s x %7.1f y %6.1f um, %d cells" $island $x $y [llength $cells]]
}
set farthest 0.0
foreach cell $design_cells {
    lassign $cell name x y
    set best Inf
    foreach plan $kept {
        set best [expr {min($best, [spare_distance $x $y [lindex $plan 5]])}]
    }
    set farthest [expr {max($farthest, $best)}]
}
puts [format "spares: %d islands (%d full), %d cells, farthest design cell %.1f um from an island as planned" \
    [llength $kept] $full_count $spare_count $farthest]

# Supplies first: global_connect passes over a do-not-touch cell
global_connect
foreach object $untouched {
    $object setDoNotTouch true
}
