# ============================================================================
# backend.tcl: stage files and settings after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Stage folder and databases
# ----------------------------------------------------------------------------
# STAGE_DIR moves every back-end database and report to another folder, so a
# trial run leaves the block's own databases alone.
set stage_dir     [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $build_dir}]
set report_dir    $stage_dir/reports
set place_db      $stage_dir/3_place.odb
set cts_db        $stage_dir/4_cts.odb
set route_db      $stage_dir/5_route.odb
set eco_db        $stage_dir/5_eco.odb
set final_db      $stage_dir/6_final.odb
set final_def     $stage_dir/6_final.def
set final_netlist $stage_dir/6_final.v
set final_gds     $stage_dir/6_final.gds
set views_dir     $stage_dir/views
set run_dir       $stage_dir/run

# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
# The kit's calibre-derived rules: max RC at the slow corner, min at the fast.
set rcx_dir        $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules(slow) $rcx_dir/rules.openrcx.sky130A.max.calibre
set rcx_rules(fast) $rcx_dir/rules.openrcx.sky130A.min.calibre
set rcx_rules(typ)  $rcx_dir/rules.openrcx.sky130A.nom.calibre

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin  0.05
set hold_margin   0.15
set diode_cell    sky130_fd_sc_hd__diode_2
set fill_cells    {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
# The flow SDC with the tree built, so that port budgets take the reference
# pin of the register nearest the mean clock arrival.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_flow_constraints
}

# Parasitics from the routed wires, one extraction a corner. The database
# must be written before this, because extraction drops the router's patches.
proc extract_corners {spef_dir} {
    global rcx_rules corners
    file mkdir $spef_dir
    foreach corner $corners {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rcx_rules($corner)
        write_spef $spef_dir/$corner.spef
    }
    read_corner_spefs $spef_dir
}

# An SDC read after the parasitics times the port loads wrongly until they
# are read again, so every change of constraints is followed by this.
proc read_corner_spefs {spef_dir} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
}

proc elapsed {step} {
    puts "elapsed [expr {[clock seconds] - $::start}] s: $step"
}
