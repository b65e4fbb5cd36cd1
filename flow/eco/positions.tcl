# ============================================================================
# positions.tcl: cell centres of a database for the ECO plan
# ============================================================================
set database  $::env(ECO_BASE_DB)
set positions $::env(ECO_POSITIONS)

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set stream [open $positions w]
puts $stream "# Cell centres of [file tail $database], written by flow/eco/positions.tcl"
puts $stream "instance,master,x_um,y_um"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match "*__fill_*" [$master getName]]
        || [string match "*__decap_*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    puts $stream [format "%s,%s,%.3f,%.3f" [$inst getName] [$master getName] $x $y]
}
close $stream
puts "wrote $positions from $database"
