# ============================================================================
# bad_floorplan.tcl: placed database with known floorplan and scan faults
# ============================================================================
source flow/dpi_classifier/setup.tcl

set db [odb::dbDatabase_create]
odb::read_db $db $place_db
set block [[$db getChip] getBlock]
set dbu [$block getDefUnits]

# A south macro turned to R0, which faces its pins away from the channel
foreach inst [$block getInsts] {
    if {[string match *u_rule_b1_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# An AHB pin above the north macros and a stream pin on the south edge
foreach {name x y} [list ahb_hwdata\[0\] 1500.0 [expr {[[$block getDieArea] yMax] / double($dbu) - 0.7}] \
                         s_axis_tlast 1500.0 0.7] {
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set half [expr {round(0.07 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin $layer [expr {$cx - $half}] [expr {$cy - 700}] [expr {$cx + $half}] [expr {$cy + 700}]
    $bpin setPlacementStatus PLACED
}

# A west stream pin moved above the top edge of the die
set bterm [$block findBTerm s_axis_tuser\[8\]]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 [expr {$top + 190}] $width [expr {$top + 490}]
$bpin setPlacementStatus PLACED

# A broken chain: the hundredth scan flop loses its scan input
set scan_flops {}
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
        lappend scan_flops $inst
    }
}
[[lindex $scan_flops 99] findITerm SCD] disconnect

# No soft blockages at the channel mouths
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

odb::write_db $db $build_dir/bad_floorplan.odb
puts "wrote $build_dir/bad_floorplan.odb"
