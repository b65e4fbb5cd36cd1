# ============================================================================
# add_spares.tcl: three spare cells in a final database
# ============================================================================
read_db $::env(SPARE_DB_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set spares {
    spare_test_tie  sky130_fd_sc_hd__conb_1
    spare_test_nand sky130_fd_sc_hd__nand2_1
    spare_test_flop sky130_fd_sc_hd__sdfxtp_1
}
set needed 0
foreach {name master} $spares {
    incr needed [[$db findMaster $master] getWidth]
}

# ----------------------------------------------------------------------------
# Filler run wide enough
# ----------------------------------------------------------------------------
# Rows are full after filling, so room is made by taking out adjacent fill
# and decap cells and filling what is left over again.
set by_row {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(fill|decap)_[0-9]+$} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x $inst]
}

set run {}
foreach y [lsort -integer [dict keys $by_row]] {
    set run {}
    set end ""
    foreach entry [lsort -integer -index 0 [dict get $by_row $y]] {
        lassign $entry x inst
        if {$end ne "" && $x != $end} {
            set run {}
        }
        lappend run $inst
        set end [expr {$x + [[$inst getMaster] getWidth]}]
        lassign [[lindex $run 0] getLocation] start
        if {$end - $start >= $needed} break
    }
    if {[llength $run] && $end - $start >= $needed} break
    set run {}
}
if {![llength $run]} {
    puts "FAIL add_spares: no run of fill cells is [expr {double($needed) / [$block getDbUnitsPerMicron]}] um wide"
    exit 1
}

# ----------------------------------------------------------------------------
# Spares in place of the fillers
# ----------------------------------------------------------------------------
set orient [[lindex $run 0] getOrient]
lassign [[lindex $run 0] getLocation] x y
foreach inst $run {
    odb::dbInst_destroy $inst
}

foreach {name master} $spares {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}

foreach width {8 4 2 1} {
    set filler [$db findMaster sky130_fd_sc_hd__fill_$width]
    while {$x + [$filler getWidth] <= $end} {
        set inst [odb::dbInst_create $block $filler fill_spare_test_$x]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$filler getWidth]
    }
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
set low [odb::dbNet_create $block spare_test_tie_lo]
[[$block findInst spare_test_tie] findITerm LO] connect $low
foreach pin {A B} {
    [[$block findInst spare_test_nand] findITerm $pin] connect $low
}
foreach pin {D SCD SCE CLK} {
    [[$block findInst spare_test_flop] findITerm $pin] connect $low
}
global_connect

puts [format "spare cells at (%.2f, %.2f) um, row orientation %s" \
    [expr {double([lindex [[$block findInst spare_test_tie] getLocation] 0]) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}] $orient]
write_db $::env(SPARE_DB_OUT)
