# ============================================================================
# extract.tcl: SPEF of a routed database at each corner, in a session of its own
# ============================================================================
# extract_parasitics rewrites the wires it reads and drops the router's
# patches, so a session that routes or writes a database afterwards must not
# extract (run-3: 559 met3 minimum-area markers after an extraction ahead of
# write_db, and the router read diagonal segments back, DRT-1010). Stages run
# this script as a child process instead: EXTRACT_DB names the database,
# EXTRACT_DIR the folder for CORNER.spef.
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set_thread_count $threads
read_stage $::env(EXTRACT_DB)
file mkdir $::env(EXTRACT_DIR)
set_cut_resistance
set extract_list [expr {[info exists ::env(EXTRACT_CORNERS)] ? $::env(EXTRACT_CORNERS) : $corners}]
foreach corner $extract_list {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $::env(EXTRACT_DIR)/$corner.spef
}
