# ============================================================================
# spare_reach.tcl: spare island reach of a placed database
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/dpi_classifier/spare_reach.tcl

# CHECK_DB and REPORT stand in for the stage's own in the failing case
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $place_db}]
set report   [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/3_place_spare_reach.rpt"}]
if {![file exists $check_db]} {
    puts "FAIL spare_reach: no database $check_db"
    exit 1
}
read_db $check_db
if {[catch {spare_reach_check [ord::get_db_block] $report} message]} {
    puts "FAIL $message"
    exit 1
}
