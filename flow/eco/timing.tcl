# ============================================================================
# timing.tcl: extracted timing of the ECO database in each mode
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
if {![info exists ::env(STAGE_DIR)]} {
    set ::env(STAGE_DIR) build/${design}_eco
}
source flow/dpi_classifier/backend.tcl

set_thread_count $threads
set ::start [clock seconds]
file mkdir $report_dir
read_stage $final_db
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_corners $final_db $stage_dir/spef
elapsed "extraction"

# ----------------------------------------------------------------------------
# Figures and paths through the new nets
# ----------------------------------------------------------------------------
set eco_nets [get_nets -quiet eco_*]
puts "timing: [llength $eco_nets] eco_ nets"

proc worst_slack {args} {
    set worst Inf
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc mode_figures {mode} {
    global eco_nets report_dir
    set figures [list \
        setup_slow_ns [worst_slack -path_delay max -corner slow] \
        hold_fast_ns  [worst_slack -path_delay min -corner fast] \
        hold_slow_ns  [worst_slack -path_delay min -corner slow]]
    set misses [list slew_pins [sta::max_slew_violation_count] \
        capacitance_pins [sta::max_capacitance_violation_count]]
    if {[llength $eco_nets]} {
        lappend figures \
            eco_setup_slow_ns [worst_slack -path_delay max -corner slow -through $eco_nets] \
            eco_hold_fast_ns  [worst_slack -path_delay min -corner fast -through $eco_nets]
        sta::redirect_file_begin $report_dir/eco_paths_$mode.rpt
        puts "setup through the eco_ nets, slow corner"
        report_checks -path_delay max -corner slow -through $eco_nets \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3
        puts "\nhold through the eco_ nets, fast corner"
        report_checks -path_delay min -corner fast -through $eco_nets \
            -fields {slew cap fanout} -digits 3
        puts "\nslew and capacitance of the eco_ nets"
        foreach net $eco_nets {
            report_net -digits 3 [get_full_name $net]
        }
        sta::redirect_file_end
    }
    return [list $figures $misses]
}

read_constraints $sdc_func
read_corner_spefs $stage_dir/spef
report_stage 6_final_func
set func [mode_figures func]

read_constraints $sdc_shift
read_corner_spefs $stage_dir/spef
report_stage 6_final_shift
set shift [mode_figures shift]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set stream [open $report_dir/eco_timing.rpt w]
puts $stream [format "%-6s %-18s %8s" mode figure value]
foreach {mode results} [list func $func shift $shift] {
    lassign $results figures misses
    foreach {name slack} $figures {
        set text "no path"
        if {$slack != Inf} {
            set text [format %.3f $slack]
        }
        puts $stream [format "%-6s %-18s %8s" $mode $name $text]
    }
    foreach {name count} $misses {
        puts $stream [format "%-6s %-18s %8d" $mode $name $count]
    }
}
close $stream
puts "wrote $report_dir/eco_timing.rpt"
elapsed "eco timing"
