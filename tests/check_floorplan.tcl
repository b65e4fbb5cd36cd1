# ============================================================================
# check_floorplan.tcl: floorplan and scan targets of the placed block
# ============================================================================
source flow/dpi_classifier/setup.tcl

set placed_path    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $place_db}]
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : $floorplan_db}]

set failures {}
proc verdict {name passed detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        lappend failures $name
    }
}

proc load_block {path} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [list $db [[$db getChip] getBlock]]
}

proc um {block value} {
    return [expr {double($value) / [$block getDefUnits]}]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# Standard cells (scan flops included, taps left out) and macros over the core
lassign [load_block $floorplan_path] floorplan_data floorplan
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} continue
    set area [expr {$area + [um $floorplan [$master getWidth]] * [um $floorplan [$master getHeight]]}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[um $floorplan [$core dx]] * [um $floorplan [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - $target_util) <= 3.0}] \
    [format "%.1f%% of %.3f mm2, target %d%%" $utilization [expr {$core_area / 1e6}] $target_util]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
lassign [load_block $placed_path] placed_data block
set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_lx  [um $block [$die xMin]]
set die_ly  [um $block [$die yMin]]
set die_ux  [um $block [$die xMax]]
set die_uy  [um $block [$die yMax]]
set core_ly [um $block [$core yMin]]
set core_uy [um $block [$core yMax]]

# ----------------------------------------------------------------------------
# Macro rows and orientation
# ----------------------------------------------------------------------------
# _b0 macros on the north row in R0, flush with the core's top edge, and _b1
# macros on the south row in MX, flush with its bottom edge; low word west.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] of 8"

foreach table {sess rule} {
    foreach bank {b0 b1} {
        set boxes {}
        foreach half {lo hi} {
            set found {}
            foreach inst $macros {
                if {[string match "*u_${table}_${bank}_$half*" [$inst getName]]} {
                    lappend found $inst
                }
            }
            if {[llength $found] != 1} {
                verdict macro/u_${table}_${bank}_$half 0 "[llength $found] instances"
                continue
            }
            set inst [lindex $found 0]
            set box [$inst getBBox]
            set orient [$inst getOrient]
            if {$bank eq "b0"} {
                set flush [expr {abs([um $block [$box yMax]] - $core_uy) < 0.01}]
                set wanted R0
            } else {
                set flush [expr {abs([um $block [$box yMin]] - $core_ly) < 0.01}]
                set wanted MX
            }
            verdict macro/u_${table}_${bank}_$half [expr {$flush && $orient eq $wanted}] \
                "$orient (wanted $wanted), flush $flush"
            lappend boxes $box
        }
        if {[llength $boxes] == 2} {
            lassign $boxes lo hi
            set gap [expr {[um $block [$hi xMin]] - [um $block [$lo xMax]]}]
            verdict gap/u_${table}_$bank [expr {abs($gap - $macro_gap) < 1.0}] \
                [format "%.2f um, low word west" $gap]
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard blockage of at least the halo on every side of a macro that faces
# logic, soft blockages at the four channel mouths, and no logic cell inside
# a hard blockage.
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } else {
        lappend hard [$blockage getBBox]
    }
}
verdict soft_blockages [expr {$soft >= 4}] "$soft at the channel mouths"

proc covered {boxes lx ly ux uy} {
    foreach box $boxes {
        if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} {
            return 1
        }
    }
    return 0
}

set halo_dbu [expr {round($macro_halo * [$block getDefUnits]) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    set west  [covered $hard [expr {$lx - $halo_dbu}] $ly $lx $uy]
    set east  [covered $hard $ux $ly [expr {$ux + $halo_dbu}] $uy]
    if {abs([um $block $uy] - $core_uy) < 0.01} {
        set inner [covered $hard $lx [expr {$ly - $halo_dbu}] $ux $ly]
    } else {
        set inner [covered $hard $lx $uy $ux [expr {$uy + $halo_dbu}]]
    }
    verdict halo/[lindex [split [$inst getName] .] end-1] [expr {$west && $east && $inner}] \
        "west $west, east $east, channel side $inner"
}

set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set box [$inst getBBox]
    foreach blockage $hard {
        if {[$box xMin] < [$blockage xMax] && [$blockage xMin] < [$box xMax]
            && [$box yMin] < [$blockage yMax] && [$blockage yMin] < [$box yMax]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keepouts_empty [expr {![llength $intruders]}] \
    "[llength $intruders] cells in hard blockages [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {block bterm} {
    global die_lx die_ly die_ux die_uy
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {abs([um $block [$box xMin]] - $die_lx) < 0.01} { return west }
    if {abs([um $block [$box xMax]] - $die_ux) < 0.01} { return east }
    if {abs([um $block [$box yMax]] - $die_uy) < 0.01} { return north }
    if {abs([um $block [$box yMin]] - $die_ly) < 0.01} { return south }
    return inside
}

set pin_sides {
    clk             west
    rst_n           west
    s_axis_*        west
    scan_en         west
    test_mode       west
    scan_in*        west
    scan_out[7]     west
    scan_out*       east
    verdict_*       east
    hclk            north
    hresetn         north
    ahb_*           north
    irq             north
}

set misplaced {}
set outside {}
set south 0
set signal_pins 0
set top_signal_layer [lindex $signal_layers end]
set tech [[$block getDataBase] getTech]
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set side [pin_side $block $bterm]
    if {$side eq "south"} {
        incr south
    }
    set wanted ""
    foreach {pattern edge} $pin_sides {
        if {$name eq $pattern || [string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[um $block [$box xMin]] < $die_lx || [um $block [$box yMin]] < $die_ly
        || [um $block [$box xMax]] > $die_ux || [um $block [$box yMax]] > $die_uy} {
        lappend outside $name
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on $side, wanted [expr {$wanted eq "" ? "none" : $wanted}]"
    } elseif {$wanted eq "north" && [um $block [$box xMax]] >= $ahb_pin_limit} {
        lappend misplaced "$name at x [um $block [$box xMax]] um"
    } elseif {[$layer getRoutingLevel] > $top_routing} {
        lappend misplaced "$name on [$layer getName]"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    "$signal_pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
verdict south_edge [expr {$south == 0}] "$south pins"
verdict pins_inside [expr {![llength $outside]}] "[llength $outside] pins outside the die [lrange $outside 0 4]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
verdict signal_layers [expr {$signal_layers eq {met1 met4}}] "[join $signal_layers -] in the flow"
verdict grid_layers   [expr {$grid_layers eq {met4 met5}}]   "[join $grid_layers -] in the flow"

set grid_wires {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        verdict grid/$net 0 "no net"
        continue
    }
    # Stripes are wires longer than 10 um; via stacks leave short met2 and
    # met3 patches
    set layers {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * [$block getDefUnits]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set pin_layers {}
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set stripes [lsort [dict keys $layers]]
    verdict grid/$net [expr {$stripes eq {met1 met4 met5} && [dict keys $pin_layers] eq {met5}}] \
        "stripes on $stripes, pins on [dict keys $pin_layers]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in through SCD and Q, across buffers, to its
# scan_out; every scan flop is on exactly one chain of one clock.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$source findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# SCD pins and output ports that a net reaches, through buffers only
proc scan_reach {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

# Spare flops join no chain until a metal-only change uses one
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains_clk + $scan_chains_hclk} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict chain/$chain 0 "no scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set ended "nothing"
    while {$length <= $scan_flops} {
        lassign [scan_reach $net] flops ports
        if {[llength $flops] > 1} {
            set ended "a fork of [llength $flops] flops"
            break
        }
        if {![llength $flops]} {
            if {[llength $ports]} {
                set ended [join $ports]
            }
            break
        }
        set inst [lindex $flops 0]
        dict set clocks [clock_of $inst] 1
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    set wanted [expr {$chain < $scan_chains_clk ? "clk" : "hclk"}]
    set one_clock [expr {[dict keys $clocks] eq $wanted}]
    set reached [expr {"scan_out\[$chain\]" in [split $ended]}]
    verdict chain/$chain [expr {$reached && $one_clock && $length > 0}] \
        "$length flops on [dict keys $clocks], ends at $ended"
    if {$chain < $scan_chains_clk} {
        lappend lengths $length
    }
    incr chained $length
}

if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    verdict chain_balance [expr {$spread <= max(2, 0.01 * $mean)}] "clk chains $lengths"
}
verdict chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains, $spare_flops spare flops on none"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    error "[llength $failures] floorplan and scan checks failed: $failures"
}
puts "all floorplan and scan checks passed"
