# ============================================================================
# spare_list.tcl: spare-cell list and output landings of a database
# ============================================================================
# SPARE_DB is the database and SPARE_LIST the CSV written. With
# SPARE_REFERENCE, a list written from an earlier stage, every spare cell
# must still stand with its master and place, and none may be added or lost.
# On a routed database every spare output must reach met1 through an mcon
# via on its own li1, with met1 around the via up to the minimum area.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# Boxes of an instance's pin on one layer, in the block's coordinates
proc pin_boxes {iterm layer} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "spare_list: [$inst getName] is placed $orient"
    }
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
            set xs [list [$box xMin] [$box xMax]]
            set ys [list [$box yMin] [$box yMax]]
            if {$orient in {MY R180}} {
                set xs [lmap x $xs {expr {[$master getWidth] - $x}}]
            }
            if {$orient in {MX R180}} {
                set ys [lmap y $ys {expr {[$master getHeight] - $y}}]
            }
            lappend boxes [list [expr {$x0 + min([lindex $xs 0], [lindex $xs 1])}] \
                                [expr {$y0 + min([lindex $ys 0], [lindex $ys 1])}] \
                                [expr {$x0 + max([lindex $xs 0], [lindex $xs 1])}] \
                                [expr {$y0 + max([lindex $ys 0], [lindex $ys 1])}]]
        }
    }
    return $boxes
}

proc via_box {via layer x y} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                         [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return ""
}

# Wire of a net as {layer box} shapes and {via x y} vias. A segment takes
# its layer's width and, unless the point gives one, half of it as extension.
set wire_decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
    global tech wire_decoder
    set shapes {}
    set vias   {}
    set layer  ""
    set last   {}
    set points {}
    $wire_decoder begin $wire
    while {[set opcode [$wire_decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$wire_decoder getLayer]
                set last  {}
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set layer [$wire_decoder getLayer]
                set last  [dict get $points [$wire_decoder getJunctionValue]]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $::odb::dbWireDecoder_POINT} {
                    lassign [$wire_decoder getPoint] x y
                    set extension [expr {[$layer getWidth] / 2}]
                } else {
                    lassign [$wire_decoder getPoint_ext] x y extension
                }
                if {[llength $last]} {
                    lassign $last lx ly lext
                    set half [expr {[$layer getWidth] / 2}]
                    if {$lx == $x} {
                        set low  [expr {min($ly, $y)}]
                        set high [expr {max($ly, $y)}]
                        lappend shapes [list [$layer getName] [list [expr {$x - $half}] \
                            [expr {$low - ($ly <= $y ? $lext : $extension)}] [expr {$x + $half}] \
                            [expr {$high + ($ly <= $y ? $extension : $lext)}]]]
                    } else {
                        set low  [expr {min($lx, $x)}]
                        set high [expr {max($lx, $x)}]
                        lappend shapes [list [$layer getName] [list \
                            [expr {$low - ($lx <= $x ? $lext : $extension)}] [expr {$y - $half}] \
                            [expr {$high + ($lx <= $x ? $extension : $lext)}] [expr {$y + $half}]]]
                    }
                }
                set last [list $x $y $extension]
                dict set points [$wire_decoder getJunctionId] $last
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [$wire_decoder getTechVia]
                lassign $last x y
                lappend vias [list $via $x $y]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL"} {
                        lappend shapes [list [[$box getTechLayer] getName] [via_box $via [[$box getTechLayer] getName] $x $y]]
                    }
                }
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set last [list $x $y [expr {[$layer getWidth] / 2}]]
                dict set points [$wire_decoder getJunctionId] $last
            } \
            $::odb::dbWireDecoder_VIA {
                error "spare_list: block via in the wire of [[$wire getNet] getName]"
            } \
            $::odb::dbWireDecoder_RECT {
                set index [$wire_decoder getJunctionId]
                lassign $last x y
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
                lappend shapes [list [$layer getName] \
                    [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
            } \
            $::odb::dbWireDecoder_ITERM - \
            $::odb::dbWireDecoder_BTERM - \
            $::odb::dbWireDecoder_RULE {
            } \
            default {
                error "spare_list: unread opcode $opcode in the wire of [[$wire getNet] getName]"
            }
    }
    return [list $shapes $vias]
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc touches {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Area of a union of boxes, by coordinate compression
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
                    incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# Empty if the output lands on met1, or else the reason. A pin with met1
# of its own needs no via. Otherwise an mcon cut must overlap the pin's li1,
# and the met1 counted is the via's pad with the net's met1 shapes that
# touch it, then the shapes that touch those, until the minimum area is
# reached.
set met1_area [expr {round([[$tech findLayer met1] getArea] * $dbu * $dbu)}]
proc landing_fault {iterm} {
    global met1_area
    if {[llength [pin_boxes $iterm met1]]} {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "output open"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "no wire on [$net getName]"
    }
    lassign [wire_shapes $wire] shapes vias
    set pins [pin_boxes $iterm li1]
    set met1 [lmap shape $shapes {expr {[lindex $shape 0] eq "met1" ? [lindex $shape 1] : [continue]}}]
    set fault "no mcon via on the pin's li1"
    foreach entry $vias {
        lassign $entry via x y
        if {[[$via getBottomLayer] getName] ne "li1"} continue
        set cut [via_box $via mcon $x $y]
        if {$cut eq "" || ![llength [lmap pin $pins {expr {[overlaps $cut $pin] ? 1 : [continue]}}]]} continue
        set pad [via_box $via met1 $x $y]
        set reached [list $pad]
        set left $met1
        set area [union_area $reached]
        while {$area < $met1_area} {
            set grown 0
            set rest {}
            foreach box $left {
                if {[llength [lmap seen $reached {expr {[touches $box $seen] ? 1 : [continue]}}]]} {
                    lappend reached $box
                    set grown 1
                } else {
                    lappend rest $box
                }
            }
            set left $rest
            set area [union_area $reached]
            if {!$grown} break
        }
        if {$area >= $met1_area} {
            return ""
        }
        set fault [format "met1 of %.4f um2 at the via (%.3f, %.3f), under the minimum area" \
            [expr {$area / double($::dbu * $::dbu)}] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    return $fault
}

# Landings are judged once the database holds detailed routes
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set rows    {}
set columns {}
set faults  {}
set area    0.0
set outputs 0
set landed  0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(.+)_(\d+|tie)$} $name -> island]} {
        error "spare_list: no island in the name $name"
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set row [format "%s,%s,%s,%.3f,%.3f" $name [$master getName] $island \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend rows $row

    set cell_outputs 0
    set cell_landed  0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr cell_outputs
        if {!$routed} continue
        set fault [landing_fault $iterm]
        if {$fault eq ""} {
            incr cell_landed
        } else {
            lappend faults "$name/[[$iterm getMTerm] getName]: $fault"
        }
    }
    incr outputs $cell_outputs
    incr landed  $cell_landed
    dict set columns $row [list $cell_outputs [expr {$routed ? $cell_landed : "-"}]]
}
if {![llength $rows]} {
    error "spare_list: $::env(SPARE_DB) holds no spare cells"
}
set rows [lsort $rows]
set islands [lsort -unique [lmap row $rows {lindex [split $row ,] 2}]]

set stream [open $::env(SPARE_LIST) w]
puts $stream "# Spare cells of $::env(SPARE_DB), written by scripts/spare_list.tcl"
puts $stream "instance,master,island,x_um,y_um,outputs,landings"
foreach row $rows {
    puts $stream $row,[join [dict get $columns $row] ,]
}
close $stream
puts [format "spare_list: %d cells in %d islands, %.1f um2, written to %s" \
    [llength $rows] [llength $islands] $area $::env(SPARE_LIST)]

# ----------------------------------------------------------------------------
# Landings
# ----------------------------------------------------------------------------
if {!$routed} {
    puts "spare_list: $outputs spare outputs, landings not judged because $::env(SPARE_DB) holds no detailed route"
} else {
    foreach fault $faults {
        puts "FAIL spare output without landing: $fault"
    }
    if {![llength $faults]} {
        puts "PASS spare_list: $landed of $outputs spare outputs landed on met1"
    }
}
set failures {}
if {[llength $faults]} {
    lappend failures "[llength $faults] of $outputs spare outputs without a landing on met1"
}

# ----------------------------------------------------------------------------
# Against an earlier stage
# ----------------------------------------------------------------------------
# Lists written before the landings had five columns, and only those five
# are compared.
if {[info exists ::env(SPARE_REFERENCE)]} {
    set stream [open $::env(SPARE_REFERENCE)]
    set reference {}
    foreach line [split [string trim [read $stream]] \n] {
        if {[string match "#*" $line] || [string match "instance,master,island,x_um,y_um*" $line]} continue
        if {[llength [split $line ,]] ni {5 7}} {
            error "spare_list: unparsed line '$line' in $::env(SPARE_REFERENCE)"
        }
        lappend reference [join [lrange [split $line ,] 0 4] ,]
    }
    close $stream
    set reference [lsort $reference]
    set lost  [lmap row $reference {expr {$row in $rows ? [continue] : $row}}]
    set added [lmap row $rows {expr {$row in $reference ? [continue] : $row}}]
    if {[llength $lost] || [llength $added]} {
        foreach row $lost {
            puts "FAIL spare changed or lost: $row"
        }
        foreach row $added {
            puts "FAIL spare changed or added: $row"
        }
        lappend failures "[llength $lost] spare cells of $::env(SPARE_REFERENCE) changed or lost, [llength $added] changed or added"
    } else {
        puts "PASS spare_list: [llength $rows] spare cells as in $::env(SPARE_REFERENCE)"
    }
}
if {[llength $failures]} {
    error "spare_list: [join $failures {; }]"
}
