# ============================================================================
# 5_route.tcl: global route, repair and antennas (5_1_global_route.odb)
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set_thread_count $threads
set ::start [clock seconds]
file mkdir $report_dir
read_stage $cts_db
set_dont_use $dont_use_cells
set_dont_use $clock_cells
read_built_constraints

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals on met1 to met4 only. The adjustments keep part of met1 and met2
# free for pin access under the channel logic, and are set here rather than
# before placement, where the placer would read them as cell inflation. At
# 0.45 and 0.35 the session cluster overflowed by 467 with the forwarded
# session loop's 2,500 more cells (run-6's first route); at 0.30 and 0.25 it
# routed with none.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
# Up to 100 rounds to clear overflow: on release 1.3's first placement the
# stock 50 left 6 at the pin edge of the session macro u_sess_b1_hi (met2
# and met4, GRT-0116), and 100 cleared them (trial from that run's
# clock-tree database, 4 threads).
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_congestion.rpt \
    -verbose {*}$route_gr_options
elapsed "global route"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# With margins: on run-3's extracted wires, 823 pins broke the 0.75 ns slew
# limit and 9 SRAM outputs their capacitance limit after a clean repair here.
# Each repair runs inside an incremental global route, so that every net it
# makes or changes is routed again: with the repair ahead of
# -start_incremental, its 425 new buffers' nets kept no route or a stale one,
# antenna repair then saw 805 violations and its 2,121 diodes overflowed the
# routing (GRT-0232, run-4's first attempt).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin -max_wire_length $route_wire_length
# A repair buffer on a long wire over a macro can stand farther from a free
# row than the default reach (DPL-0036 on wire8836, run-5's first attempt).
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_design.rpt

# Setup in functional mode with the test inputs held, hold with them free,
# as after the clock tree
read_constraints $sdc_func
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin -repair_tns 100 -verbose
read_flow_constraints
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_timing.rpt
elapsed "repair on global route"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Overflow that the diodes leave is cleared by the detailed route, as after
# the second antenna round below. In run-11 the incremental route of the
# first 1,637 diodes' nets stopped on GRT-0232 without it. With it the
# repair went on to 2,388 diodes, and the incremental route of the repair
# after it stopped on GRT-0232 in turn (trial from run-11's clock-tree
# database, 7 threads), so this alone does not route run-11's design.
# A ratio margin of 10 placed 1,152 diodes on the same database, and with
# the repair after the diodes left to the ECO stage (route_antenna_repair,
# backend.tcl) the stage completed and its detailed route reached 0
# violations (trial, 7 threads).
repair_antennas $diode_cell -iterations 5 -ratio_margin 10 -allow_congestion
check_placement -verbose
global_connect

# Slew with the diodes and jumpers in place. In run-6 nothing repaired after
# antenna repair, which left 158 pins over the slew limit on this estimate
# (nets of 600 to 1,400 um with up to 56 diodes, mostly on met1 and met2), and
# 397 at sign-off. Setup and hold are repaired again after it: in the first
# trial of this step, without that, its buffers on the window loop left setup
# at -0.551 ns on this estimate, from +0.455 ns before the antenna repair.
# Nets were split at the reach before the antenna repair, so this repair
# only mends slew and capacitance.
#
# Both the incremental route and the antenna round after it may end with
# overflow, which the detailed route then clears. In run-7's second attempt
# the incremental route ended with congestion (GRT-0115) after this repair's
# 172 buffers, and the antenna round after it stopped on GRT-0232 when it
# routed its diodes' nets; the first attempt, with nets split at 1,000 um,
# stopped on GRT-0232 in the incremental route itself.
if {$route_antenna_repair} {
    read_constraints $sdc_func
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
    repair_timing -setup -skip_buffer_removal -setup_margin $route_setup_margin -repair_tns 100 -verbose
    read_flow_constraints
    repair_timing -hold -hold_margin $hold_margin -verbose
    detailed_placement -max_displacement {1000 200}
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_congestion_antenna_design.rpt
    if {[check_antennas] > 0} {
        repair_antennas $diode_cell -iterations 3 -ratio_margin 30 -allow_congestion
        check_placement -verbose
        global_connect
    }
}
check_antennas -report_file $report_dir/5_antennas_global.rpt
elapsed "repair after antennas"

read_constraints $sdc_func
estimate_parasitics -global_routing
report_stage 5_global_route_func
read_flow_constraints
write_db $stage_dir/5_1_global_route.odb
elapsed "antennas"
