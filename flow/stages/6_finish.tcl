# ============================================================================
# 6_finish.tcl: fill, final checks and final database
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set_thread_count $threads
set ::start [clock seconds]
file mkdir $report_dir
read_stage $eco_db
read_built_constraints

# ----------------------------------------------------------------------------
# Spare output landings
# ----------------------------------------------------------------------------
source flow/dpi_classifier/landings.tcl
write_landings $report_dir/6_landings.rpt
elapsed "landings"

# ----------------------------------------------------------------------------
# Filler cells and metal fill
# ----------------------------------------------------------------------------
# Plain filler cells only: decap cells placed after routing can break spacing
# to the wires.
filler_placement $fill_cells
check_placement -verbose
density_fill -rules $platform_dir/fill.json
global_connect
elapsed "fill"

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
# Each result goes to the checks report. A failed check is listed and the
# stage goes on, so that the hand-off views still come from the best database.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set checks [list unrouted_nets $unrouted]
lappend checks antenna_nets [check_antennas -report_file $report_dir/6_antennas.rpt]
foreach net {VDD VSS} {
    lappend checks grid_$net [catch {check_power_grid -net $net}]
}
lappend checks placement [catch {check_placement -verbose}]

set stream [open $report_dir/6_final_checks.rpt w]
foreach {name failures} $checks {
    puts $stream [format "%-5s %-14s %d" [expr {$failures ? "FAIL" : "PASS"}] $name $failures]
}
close $stream

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db $final_db
write_def $final_def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match "*__fill_*" [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final_netlist

# ----------------------------------------------------------------------------
# Extracted timing in each mode
# ----------------------------------------------------------------------------
extract_corners $final_db $stage_dir/spef
read_constraints $sdc_func
read_corner_spefs $stage_dir/spef
report_stage 6_final_func
read_constraints $sdc_shift
read_corner_spefs $stage_dir/spef
report_stage 6_final_shift
elapsed "finish"
