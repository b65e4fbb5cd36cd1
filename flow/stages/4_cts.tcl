# ============================================================================
# 4_cts.tcl: clock tree and timing repair at both corners
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set_thread_count $threads
set ::start [clock seconds]
file mkdir $report_dir
read_stage $place_db
set_dont_use $dont_use_cells
read_flow_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
source flow/dpi_classifier/clock.tcl

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------
write_db $cts_db
read_constraints $sdc_func
estimate_parasitics -placement
report_stage 4_cts_func
elapsed "cts stage"
