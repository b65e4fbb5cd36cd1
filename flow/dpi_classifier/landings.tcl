# ============================================================================
# landings.tcl: mcon and met1 landings on the spare outputs
# ============================================================================
# The spares are found by instance name and their outputs by the masters'
# output pins, so that the island mix may change without an edit here.

# Sizes in database units of 1 nm. The patch is 0.39 by 0.23 um, 0.0897 um2
# against met1's minimum area of 0.083 um2, and lies along the met1 track so
# that the tracks above and below stay free.
set landing_via        L1M1_PR_MR
set landing_half_x     195
set landing_half_y     115
set landing_clearance  140
set landing_net_suffix _landing
if {[[ord::get_db_block] getDbUnitsPerMicron] != 1000} {
    error "landings: the sizes are given for 1000 database units per um"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Boxes of an instance's pins or obstructions on one layer, in the block's
# coordinates
proc landing_boxes {inst shapes layer} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "landings: [$inst getName] is placed $orient"
    }
    set boxes {}
    foreach box $shapes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        set xs [list [$box xMin] [$box xMax]]
        set ys [list [$box yMin] [$box yMax]]
        if {$orient in {MY R180}} {
            set xs [lmap x $xs {expr {$width - $x}}]
        }
        if {$orient in {MX R180}} {
            set ys [lmap y $ys {expr {$height - $y}}]
        }
        lappend boxes [list [expr {$x0 + min([lindex $xs 0], [lindex $xs 1])}] \
            [expr {$y0 + min([lindex $ys 0], [lindex $ys 1])}] \
            [expr {$x0 + max([lindex $xs 0], [lindex $xs 1])}] \
            [expr {$y0 + max([lindex $ys 0], [lindex $ys 1])}]]
    }
    return $boxes
}

proc mterm_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
    }
    return $shapes
}

proc box_gap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy)}]
}

# Outputs of the spare cells that have no net and no met1 in the pin, in
# instance order. An output on a net (the tie cell's LO) is routed by the
# router.
proc spare_outputs {block} {
    set outputs {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                      [$block getInsts]] {
        if {![regexp {^spare_.+_(\d+|tie)$} [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
            if {[llength [landing_boxes $inst [mterm_shapes [$iterm getMTerm]] met1]]} continue
            lappend outputs $iterm
        }
    }
    return $outputs
}

# The via centre of one output's landing. The cut must lie inside the pin's
# li1, on a met1 track, with the patch clear of the cell's own met1 (rails
# and obstructions). Of the places left, those with the pin room below to
# every other signal pin of the cell and of its row neighbours come first,
# so that a router via on such a pin keeps its spacing, then those half a
# spacing inside the cell's edges. Without the neighbours, the clock gate's
# GCLK landing stood 35 nm from the cell edge, and the tie net of the next
# cell's input broke met1 spacing against it in 4 islands (reduced trial).
set landing_pin_room 200
proc landing_place {iterm neighbours} {
    global landing_half_x landing_half_y landing_clearance landing_pin_room
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set block  [$inst getBlock]
    set tech   [ord::get_db_tech]
    set met1   [$tech findLayer met1]
    set met2   [$tech findLayer met2]
    set cut_half 85

    set pin_li1 [landing_boxes $inst [mterm_shapes [$iterm getMTerm]] li1]
    set own_met1 [landing_boxes $inst [$master getObstructions] met1]
    set others {}
    foreach mterm [$master getMTerms] {
        if {$mterm eq [$iterm getMTerm]} continue
        lappend own_met1 {*}[landing_boxes $inst [mterm_shapes $mterm] met1]
        if {[$mterm getSigType] eq "SIGNAL"} {
            lappend others {*}[landing_boxes $inst [mterm_shapes $mterm] li1]
        }
    }
    foreach neighbour $neighbours {
        foreach mterm [[$neighbour getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                lappend others {*}[landing_boxes $neighbour [mterm_shapes $mterm] li1]
            }
        }
    }

    set box [$inst getBBox]
    set tracks_y [landing_tracks [$block findTrackGrid $met1] y [$box yMin] [$box yMax]]
    set tracks_x [landing_tracks [$block findTrackGrid $met2] x [$box xMin] [$box xMax]]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_score {}
    foreach pin $pin_li1 {
        lassign $pin lx ly ux uy
        if {$ux - $lx < 2 * $cut_half || $uy - $ly < 2 * $cut_half} continue
        set xs [list [expr {(($lx + $ux) / 2) / 5 * 5}]]
        foreach x $tracks_x {
            if {$x - $cut_half >= $lx && $x + $cut_half <= $ux} {
                lappend xs $x
            }
        }
        foreach y $tracks_y {
            if {$y - $cut_half < $ly || $y + $cut_half > $uy} continue
            foreach x [lsort -unique -integer $xs] {
                set patch [list [expr {$x - $landing_half_x}] [expr {$y - $landing_half_y}] \
                                [expr {$x + $landing_half_x}] [expr {$y + $landing_half_y}]]
                set clear 1
                foreach shape $own_met1 {
                    if {[box_gap $patch $shape] < $landing_clearance} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                set inside [expr {[lindex $patch 0] >= [$box xMin] + $landing_clearance / 2
                                  && [lindex $patch 2] <= [$box xMax] - $landing_clearance / 2}]
                set room Inf
                foreach shape $others {
                    set room [expr {min($room, [box_gap $patch $shape])}]
                }
                set on_track [expr {$x in $tracks_x}]
                set score [list [expr {min($room, $landing_pin_room)}] $inside $on_track [expr {-abs($y - $middle_y)}] [expr {-$x}]]
                if {$best eq "" || [landing_better $score $best_score]} {
                    set best [list $x $y]
                    set best_score $score
                }
            }
        }
    }
    if {$best eq ""} {
        error "landings: no place for a landing on [$inst getName]/[[$iterm getMTerm] getName]"
    }
    return $best
}

# Track positions of one direction between two coordinates
proc landing_tracks {grid axis low high} {
    set tracks {}
    set count [expr {$axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    for {set index 0} {$index < $count} {incr index} {
        if {$axis eq "x"} {
            lassign [$grid getGridPatternX $index] origin lines step
        } else {
            lassign [$grid getGridPatternY $index] origin lines step
        }
        set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
        for {set line $first} {$line < $lines} {incr line} {
            set position [expr {$origin + $line * $step}]
            if {$position > $high} break
            lappend tracks $position
        }
    }
    return $tracks
}

# Cells of each row by their x span, to find an instance's neighbours
proc row_cells {block} {
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $rows
}

proc row_neighbours {rows inst reach} {
    set box [$inst getBBox]
    set neighbours {}
    if {![dict exists $rows [$box yMin]]} {
        return $neighbours
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry low high other
        if {$other ne $inst && $high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach} {
            lappend neighbours $other
        }
    }
    return $neighbours
}

proc landing_better {score other} {
    foreach a $score b $other {
        if {$a > $b} { return 1 }
        if {$a < $b} { return 0 }
    }
    return 0
}

proc landing_cut {x y} {
    return [list [expr {$x - 85}] [expr {$y - 85}] [expr {$x + 85}] [expr {$y + 85}]]
}

proc landing_patch {x y} {
    global landing_half_x landing_half_y
    return [list [expr {$x - $landing_half_x}] [expr {$y - $landing_half_y}] \
                 [expr {$x + $landing_half_x}] [expr {$y + $landing_half_y}]]
}

# ----------------------------------------------------------------------------
# Reservation before the detailed route
# ----------------------------------------------------------------------------
# Returns the count of places held
proc reserve_landings {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set rows  [row_cells $block]
    set count 0
    foreach iterm [spare_outputs $block] {
        lassign [landing_place $iterm [row_neighbours $rows [$iterm getInst] 1000]] x y
        odb::dbObstruction_create $block [$tech findLayer met1] {*}[landing_patch $x $y]
        odb::dbObstruction_create $block [$tech findLayer mcon] {*}[landing_cut $x $y]
        incr count
    }
    puts "landings: $count places held on met1 and mcon"
    return $count
}

# ----------------------------------------------------------------------------
# Landings after the detailed route
# ----------------------------------------------------------------------------
# The obstructions go, and each open output joins a net of its own whose
# wire is the via and the patch. The cell and the net are do-not-touch, and
# the mark is lifted around the connection, which a do-not-touch cell
# refuses. Each output takes the reserved cut that lies on its li1 and the
# patch around it, since the antenna diodes placed after the reservation
# could move a place found again. An output without both stops the stage,
# as the router did not keep its place clear. Each landing is listed in the
# report.
proc write_landings {report} {
    global landing_via landing_net_suffix landing_half_x landing_half_y
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set via   [$tech findVia $landing_via]
    if {$via eq "NULL"} {
        error "landings: no via $landing_via in the technology"
    }

    set held {}
    set cuts {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set held $key $obstruction
        if {[lindex $key 0] eq "mcon"} {
            lappend cuts [lrange $key 1 4]
        }
    }

    set encoder [odb::dbWireEncoder]
    set stream  [open $report w]
    puts $stream [format "%-28s %-6s %10s %10s %s" instance pin x_um y_um net]
    set count 0
    foreach iterm [spare_outputs $block] {
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set place ""
        foreach pin [landing_boxes $inst [mterm_shapes [$iterm getMTerm]] li1] {
            lassign $pin lx ly ux uy
            foreach cut $cuts {
                lassign $cut cx0 cy0 cx1 cy1
                if {$cx0 >= $lx && $cy0 >= $ly && $cx1 <= $ux && $cy1 <= $uy} {
                    set place [list [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]]
                }
            }
        }
        if {$place eq ""} {
            error "landings: $name has no reserved mcon place on its li1"
        }
        lassign $place x y
        foreach {layer box} [list met1 [landing_patch $x $y] mcon [landing_cut $x $y]] {
            set key [list $layer {*}$box]
            if {![dict exists $held $key]} {
                error "landings: $name has no reserved $layer place at ($x, $y)"
            }
            odb::dbObstruction_destroy [dict get $held $key]
            dict unset held $key
        }

        set net [odb::dbNet_create $block [$inst getName]_[[$iterm getMTerm] getName]$landing_net_suffix]
        set untouched [$inst isDoNotTouch]
        $inst setDoNotTouch false
        $iterm connect $net
        $inst setDoNotTouch $untouched

        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer li1] ROUTED
        $encoder addPoint $x $y
        $encoder addITerm $iterm
        $encoder addTechVia $via
        $encoder addRect -$landing_half_x -$landing_half_y $landing_half_x $landing_half_y
        $encoder end
        $net setDoNotTouch true
        puts $stream [format "%-28s %-6s %10.3f %10.3f %s" [$inst getName] [[$iterm getMTerm] getName] \
            [expr {$x / 1e3}] [expr {$y / 1e3}] [$net getName]]
        incr count
    }
    close $stream
    if {[dict size $held]} {
        error "landings: [dict size $held] obstructions left that no spare output claims"
    }
    puts "landings: $count spare outputs landed on met1"
    return $count
}
