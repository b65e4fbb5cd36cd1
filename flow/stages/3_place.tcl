# ============================================================================
# 3_place.tcl: placement, scan stitching and electrical repair
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl

set_thread_count $threads
set ::start [clock seconds]
read_stage $floorplan_db
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# One tie cell for each constant pin, placed at its load; a shared tie net
# across the strip breaks the slew limit at the SRAMs' tied pins.
repair_tie_fanout -separation 2 $tie_cell/LO
repair_tie_fanout -separation 2 $tie_cell/HI

# conb_1 abutting some cells breaks npc.2 in the GDS
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
# One timing-driven pass, late enough to see the real wire lengths; each pass
# runs a full repair_design, which takes minutes at this size.
global_placement -timing_driven -density $place_density \
    -timing_driven_net_reweight_overflow {30}
puts "elapsed [expr {[clock seconds] - $::start}] s: global placement"
stitch_scan_chains scan_en $scan_chains_clk $scan_chains_hclk $report_dir/3_scan_chains.rpt

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
puts "elapsed [expr {[clock seconds] - $::start}] s: repair"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
puts "elapsed [expr {[clock seconds] - $::start}] s: legalized"

write_db $place_db

# ----------------------------------------------------------------------------
# Reports in each mode
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_constraints $sdc_func
report_stage 3_place_func
read_constraints $sdc_shift
report_stage 3_place_shift
