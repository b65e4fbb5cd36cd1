# ============================================================================
# setup.tcl: flow settings of the dpi_classifier block
# ============================================================================

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------
set design        dpi_classifier
set build_dir     build/$design
set report_dir    $build_dir/reports
set log_dir       $build_dir/logs
set kit_dir       build/kit
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set rtl_manifest  design.json
set sdc_func      constraints/dpi_classifier.sdc
set sdc_shift     constraints/dpi_classifier_shift.sdc

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_kit_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_setup      $platform_dir/setRC.tcl
set track_setup   $platform_dir/make_tracks.tcl

set sram_master   sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef      $kit_dir/$sram_master.lef
set sram_lib      $kit_dir/${sram_master}_TT_1p8V_25C.lib
set withdrawn     sky130_sram_2kbyte_1rw1r_32x512_8

# Sign-off corners; the SRAM has a typical view only, read at each of them
set corners       {slow fast}
set corner_lib(slow)  $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast)  $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps   13330
set abc_script        $::env(FLOW_HOME)/scripts/abc_area.script
set lcu_map           $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set tie_cell          sky130_fd_sc_hd__conb_1
set port_buffer       sky130_fd_sc_hd__buf_4
set dont_use_cells {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__sdf*
}
# Kept for the clock tree once it is built, so that no repair puts a clock
# buffer on a data net (run-9 had 149 clkbuf_16 and 128 clkbuf_8 there)
set clock_cells {
    sky130_fd_sc_hd__clkbuf_*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die from the starting utilization; see floorplan.tcl for the derivation
set die_area      {0 0 3624 1047.2}
set core_area     {10.12 10.88 3613.76 1036.32}
set site          unithd
set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance  14
set target_util   46

# Region edges along x, west to east (um)
set region_west     {0 700}
set region_session  {700 1720}
set region_context  {1720 2140}
set region_rule     {2140 3160}
set region_east     {3160 3624}

set macro_gap     60.0
set macro_halo    4.14
set driver_column 23.92
set driver_reach  200.0
set mouth_depth   20.0
set ahb_pin_limit 680.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers {met1 met4}
set clock_layers  {met3 met4}
set pin_layer_h   met3
set pin_layer_v   met2
set grid_layers   {met4 met5}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# 0.50 and not 0.60: at 0.60 the placer packed the tracker, window and
# contexts into the session channel, which overflowed 42 times at global
# route (run-2).
set place_density 0.50
set scan_chains_clk  7
set scan_chains_hclk 1
set setup_target_ns  -0.67

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
set synth_netlist   $build_dir/1_synth.v
set floorplan_db    $build_dir/2_floorplan.odb
set place_db        $build_dir/3_place.odb
set place_sdc       $build_dir/3_place.sdc
