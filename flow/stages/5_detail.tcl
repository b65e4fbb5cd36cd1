# ============================================================================
# 5_detail.tcl: detailed route and antenna rounds (5_route.odb)
# ============================================================================
# A session of its own, read from the global-route database, as the stock
# flow runs it: in run-7's third attempt the detailed route ran in the
# global-route session, reached 0 violations, and its antenna round then
# stopped on DRT-0352 (input route guides congested), because that session's
# global router still held the congestion that the repair after the antenna
# diodes may leave for the router (5_route.tcl).
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set_thread_count $threads
set ::start [clock seconds]
file mkdir $report_dir
read_stage $stage_dir/5_1_global_route.odb
set_dont_use $dont_use_cells
set_dont_use $clock_cells
read_built_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The landings' places are held by obstructions through this stage and the
# ECO stage, and written in the finish stage: the ECO stage's routes drop the
# wires of one-pin nets, and in run-24 all 600 landings written here were
# gone from its database.
source flow/dpi_classifier/landings.tcl
reserve_landings

detailed_route \
    -output_drc           $report_dir/5_route_drc.rpt \
    -drc_report_iter_step 10 \
    -or_seed              42 \
    -verbose              1
elapsed "detailed route"

# Diodes that the detailed route still needs: rerouted long nets can break
# the rule again (run-3 left 4 nets after one round), so up to three rounds
antenna_rounds $report_dir/5_antennas_route.rpt $report_dir/5_route_drc.rpt
elapsed "antenna rounds"

write_db $route_db
