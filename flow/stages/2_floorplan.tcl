# ============================================================================
# 2_floorplan.tcl: floorplan, scan replacement, taps and power grid
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl

set_thread_count $threads
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# NETLIST and DATABASE stand in for the stage's files in the flow's own tests
set netlist  [expr {[info exists ::env(NETLIST)]  ? $::env(NETLIST)  : $synth_netlist}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : $floorplan_db}]
read_views
read_verilog $netlist
link_design $design
source $rc_setup
read_flow_constraints

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $track_setup
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

source flow/dpi_classifier/floorplan.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
replace_scan_flops

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/dpi_classifier/pdn.tcl

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------
# Utilization as the outline was sized: cells after scan replacement (taps
# aside) and macros over the core, and the core width that the target needs
# at this height
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ne $tap_cell} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set stream [open $report_dir/2_floorplan_util.rpt w]
puts $stream [format "%-28s %12.0f um2" "standard cells, scan flops" $cell_area]
puts $stream [format "%-28s %12.0f um2" "macros" $macro_area]
puts $stream [format "%-28s %12.0f um2 (%.2f x %.2f um)" "core" [expr {$core_w * $core_h}] $core_w $core_h]
puts $stream [format "%-28s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts $stream [format "%-28s %12.1f um" "core width for $target_util%" \
    [expr {($cell_area + $macro_area) / ($target_util / 100.0) / $core_h}]]
close $stream

sta::redirect_file_begin $report_dir/2_floorplan_area.rpt
report_design_area
sta::redirect_file_end
write_db $database
