# ============================================================================
# 7_views.tcl: hand-off views of the final block, one corner
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses above the block, so each corner has its own session.
set corner $::env(CORNER)
set corner_lib(typ) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set_thread_count $threads
set ::start [clock seconds]
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_db $final_db
source $rc_setup

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints and timing model
# ----------------------------------------------------------------------------
# The model is written in functional mode. The ports' driving cell is taken
# off first, or it would be counted into every arc of the model. The SPEF is
# read again after the SDC, whose port loads are timed wrongly until then.
set ::clock_tree_built 1
read_constraints $sdc_func
set_drive 0 [all_inputs]
read_spef $views_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $views_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and constraints, once
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    read_constraints $sdc_func
    write_sdc -no_timestamp $views_dir/${design}_func.sdc
    read_constraints $sdc_shift
    write_sdc -no_timestamp $views_dir/${design}_shift.sdc
}
elapsed "views $corner"
