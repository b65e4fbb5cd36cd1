# ============================================================================
# li1_pads.tcl: pin vias of the ECO routes placed so that li1 stays as built
# ============================================================================
# An mcon via's li1 pad is the size of its cut, and a pad that the router
# set at a pin's end sticks out of the pin by up to 55 nm. The ECO route
# lays the spare islands' tie nets again, and the router then puts some of
# their pin vias one track away: in eco-trial-3, 7 base pads left the li1
# mask and 7 others came, and one new via of the change stuck 5 nm out of a
# buf_8 pin, so that the li1 mask changed in 8 places (make
# eco-mask-check). Holding the tie wires during the route left router
# markers at the spare pins that the change takes (runs/eco-li1-2.rst).
#
# After the route, each pin via of a routed net whose pad lies past its pin
# is therefore moved: to the base's via on the same pin, on the same row
# or column, where the base had a pad past that pin that the route took
# away, with a met1 patch over both via pads and a met1 run inside it from
# the new place to the old; or else by the smallest step of 5 to 60 nm
# that brings its pad inside the pin, with the same patch and run. A base
# pad past its pin that no via takes back is reported. A via that no step
# brings inside its pin is listed for apply.tcl, whose next attempt routes
# that net again with the via's cut place blocked. The sign-off DRC, LVS
# and antenna checks and make eco-mask-check judge the result.
#
# The wire is read as pieces (segments, vias and patches) and written again
# piece by piece. One decoder and one encoder serve every net, since a
# decoder deleted and made again at the same address aborted the session
# (double free).
set route_decoder [odb::dbWireDecoder]
set route_encoder [odb::dbWireEncoder]

proc wire_pieces {wire} {
    set decoder $::route_decoder
    $decoder begin $wire
    set pieces {}
    set points {}
    set layer ""
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $::odb::dbWireDecoder_PATH {
                set layer [[$decoder getLayer] getName]
                set last {}
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set layer [[$decoder getLayer] getName]
                set last [dict get $points [$decoder getJunctionValue]]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $::odb::dbWireDecoder_POINT} {
                    set point [lrange [$decoder getPoint] 0 1]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 2]
                }
                if {[llength $last] && [lrange $last 0 1] ne [lrange $point 0 1]} {
                    lappend pieces [list segment $layer $last $point]
                }
                set last $point
                dict set points [$decoder getJunctionId] $point
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                lappend pieces [list via $layer [lrange $last 0 1] [$via getName]]
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                set last [lrange $last 0 1]
                dict set points [$decoder getJunctionId] $last
            } \
            $::odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lappend pieces [list rect $layer [lrange $last 0 1] \
                    [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
            } \
            $::odb::dbWireDecoder_ITERM - \
            $::odb::dbWireDecoder_BTERM {
            } \
            default {
                return ""
            }
    }
    return $pieces
}

proc iterm_boxes {iterm} {
    set boxes {}
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set placed [$inst getBBox]
    set x0 [$placed xMin]
    set y0 [$placed yMin]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "li1_pads.tcl: [$inst getName] is placed $orient"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} {
                continue
            }
            set xs [list [$box xMin] [$box xMax]]
            set ys [list [$box yMin] [$box yMax]]
            if {$orient in {MY R180}} {
                set xs [lmap x $xs {expr {$width - $x}}]
            }
            if {$orient in {MX R180}} {
                set ys [lmap y $ys {expr {$height - $y}}]
            }
            lappend boxes [list [[$box getTechLayer] getName] \
                [expr {$x0 + [tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [tcl::mathfunc::min {*}$ys]}] \
                [expr {$x0 + [tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [tcl::mathfunc::max {*}$ys]}]]
        }
    }
    return $boxes
}

proc write_pieces {net pieces} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        eco_untouched [list $net] {
            odb::dbWire_destroy $wire
        }
    }
    if {![llength $pieces]} {
        return
    }
    set tech [ord::get_db_tech]
    set encoder $::route_encoder
    $encoder begin [odb::dbWire_create $net]
    foreach piece $pieces {
        lassign $piece kind layer first second
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint {*}$first
        switch $kind {
            segment {
                $encoder addPoint {*}$second
            }
            via {
                $encoder addTechVia [$tech findVia $second]
            }
            rect {
                $encoder addRect {*}$second
            }
        }
    }
    $encoder end
}


proc via_li1 {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "li1"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "li1_pads.tcl: no li1 box in [$via getName]"
}

proc via_met1 {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "met1"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "li1_pads.tcl: no met1 box in [$via getName]"
}

proc covered {boxes x y via} {
    lassign [via_li1 $via] a b c d
    for {set px [expr {$x + $a}]} {$px <= $x + $c} {incr px 5} {
        for {set py [expr {$y + $b}]} {$py <= $y + $d} {incr py 5} {
            set in 0
            foreach bx $boxes {
                lassign $bx lx ly ux uy
                if {$px >= $lx && $px <= $ux && $py >= $ly && $py <= $uy} { set in 1; break }
            }
            if {!$in} { return 0 }
        }
    }
    return 1
}

proc li1_boxes {iterm} {
    set out {}
    foreach b [iterm_boxes $iterm] { if {[lindex $b 0] eq "li1"} { lappend out [lrange $b 1 4] } }
    return $out
}

proc pin_vias {blk net} {
    set out {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $out }
    foreach piece [wire_pieces $wire] {
        lassign $piece kind layer first second
        if {$kind ne "via"} continue
        set via [[ord::get_db_tech] findVia $second]
        if {[[$via getBottomLayer] getName] ne "li1"} continue
        lassign $first x y
        foreach it [$net getITerms] {
            foreach bx [li1_boxes $it] {
                lassign $bx lx ly ux uy
                if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                    lappend out [list [[$it getInst] getName] [[$it getMTerm] getName] $x $y $second]
                    break
                }
            }
        }
    }
    return [lsort -unique $out]
}

# Moves the pin vias of the named nets as described above and writes the
# moves to report; returns {moved unplaced}. The vias that no step brings
# inside their pins are listed in ::li1_unplaced_vias as {net x y via}.
set li1_unplaced_vias {}
proc li1_pads {base_path names report_path} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_path
    set base_block [[$base_db getChip] getBlock]

    # The base's pads past their pins, by pin
    set base_out {}
    foreach name $names {
        set net [$base_block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach entry [pin_vias $base_block $net] {
            lassign $entry inst pin x y via_name
            set iterm [[$base_block findInst $inst] findITerm $pin]
            if {![covered [li1_boxes $iterm] $x $y [$tech findVia $via_name]]} {
                dict lappend base_out "$inst/$pin" [list $x $y $via_name]
            }
        }
    }
    odb::dbDatabase_destroy $base_db

    set stream [open $report_path w]
    puts $stream "Pin vias of the ECO routes moved so that li1 stays as built, written by flow/eco/li1_pads.tcl"
    puts $stream "base $base_path"
    set moved 0
    set unplaced 0
    set changed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set pieces [wire_pieces [$net getWire]]
        if {![llength $pieces]} {
            puts $stream "unplaced $name: its wire holds opcodes that are not read here"
            incr unplaced
            continue
        }
        set by_pin {}
        foreach entry [pin_vias $block $net] {
            lassign $entry inst pin x y via_name
            dict lappend by_pin "$inst/$pin" [list $x $y $via_name]
        }
        set edited 0
        dict for {key vias} $by_pin {
            lassign [split $key /] inst pin
            set boxes [li1_boxes [[$block findInst $inst] findITerm $pin]]
            set base_pads [expr {[dict exists $base_out $key] ? [dict get $base_out $key] : {}}]
            set missing [lmap pad $base_pads {expr {[lsearch -exact $vias $pad] < 0 ? $pad : [continue]}}]
            foreach via $vias {
                lassign $via x y via_name
                set past [expr {![covered $boxes $x $y [$tech findVia $via_name]]}]
                if {(!$past && ![llength $missing]) || [lsearch -exact $base_pads $via] >= 0} {
                    continue
                }
                # A missing base pad on the same row or column first, then
                # the smallest step inside the pin
                set target ""
                foreach pad $missing {
                    if {[lindex $pad 0] == $x || [lindex $pad 1] == $y} {
                        set target $pad
                        break
                    }
                }
                if {$target eq "" && $past} {
                    # At most 60 nm: a step of 90 nm, which run-20's via of
                    # net7029 on _25674_/A1 needed, brought its met1 too
                    # close to net5312 (sign-off routing, met1 spacing);
                    # such a pad is reported and stays
                    for {set step 5} {$step <= 60} {incr step 5} {
                        foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
                            set tx [expr {$x + $dx}]
                            set ty [expr {$y + $dy}]
                            if {[covered $boxes $tx $ty [$tech findVia $via_name]]} {
                                set target [list $tx $ty $via_name]
                                break
                            }
                        }
                        if {$target ne ""} {
                            break
                        }
                    }
                }
                if {$target eq ""} {
                    if {$past} {
                        puts $stream "unplaced $name $key: via at $x $y"
                        lappend ::li1_unplaced_vias [list $name $x $y $via_name]
                        incr unplaced
                    }
                    continue
                }
                lassign $target tx ty target_via
                set index -1
                foreach layer {li1 met1} {
                    set index [lsearch -exact $pieces [list via $layer [list $x $y] $via_name]]
                    if {$index >= 0} {
                        break
                    }
                }
                if {$index < 0} {
                    puts $stream "unplaced $name $key: no via piece at $x $y"
                    incr unplaced
                    continue
                }
                set pieces [lreplace $pieces $index $index \
                    [list via [lindex $pieces $index 1] [list $tx $ty] $target_via]]
                if {$tx != $x || $ty != $y} {
                    # One met1 patch over both via pads: a 0.14 um run between
                    # them left a notch that the router's checker reports as
                    # met1 spacing (li1 pad trial on eco-trial-3)
                    lassign [via_met1 [$tech findVia $target_via]] ax ay bx by
                    lassign [via_met1 [$tech findVia $via_name]] cx cy dx dy
                    set lx [expr {min($tx + $ax, $x + $cx)}]
                    set ly [expr {min($ty + $ay, $y + $cy)}]
                    set ux [expr {max($tx + $bx, $x + $dx)}]
                    set uy [expr {max($ty + $by, $y + $dy)}]
                    lappend pieces [list rect met1 [list $tx $ty] \
                        [list [expr {$lx - $tx}] [expr {$ly - $ty}] [expr {$ux - $tx}] [expr {$uy - $ty}]]]
                    # A met1 run inside that patch joins the moved via to the
                    # router's wire at the old via's place: extraction joins
                    # wire pieces only where their points meet, and with the
                    # patch alone the moved via of spare_sess_0_1/SCD was cut
                    # off from its tie net (sign-off parasitics, make
                    # eco-signoff on run-19's build)
                    lappend pieces [list segment met1 [list $tx $ty] [list $x $y]]
                }
                set missing [lmap pad $missing {expr {$pad eq $target ? [continue] : $pad}}]
                puts $stream "moved $name $key: via at $x $y to $tx $ty ($target_via)"
                incr moved
                set edited 1
            }
            foreach pad $missing {
                puts $stream "unplaced $name $key: base pad at [lrange $pad 0 1] not taken back"
                incr unplaced
            }
        }
        if {$edited} {
            write_pieces $net $pieces
            lappend changed $name
        }
    }
    puts $stream "moved $moved, unplaced $unplaced, on [llength $changed] nets: $changed"
    close $stream
    return [list $moved $unplaced]
}
