# ============================================================================
# data_power.tcl: typical-corner power of the data cells
# ============================================================================
# POWER_DB is a routed database and POWER_REPORT the output file, one line
# per group: name, cell count and power in mW.
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set database $::env(POWER_DB)
set report   $::env(POWER_REPORT)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_lib
read_db $database
source $rc_setup

set ::clock_tree_built 1
read_constraints $sdc_func
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules(typ)
set spef [file rootname $report].spef
write_spef $spef
read_spef $spef

# No workload activity exists before sign-off, so every input toggles at
# the timer's default rate and the activity is propagated.
set_power_activity -input -activity 0.1

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Clock drivers (output on a clock net or on no net), registers, clock
# gates, SRAMs and physical cells are left out.
set buffer_pattern     {__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|bufbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$}
set sequential_pattern {__(df|sdf|edf|dlx|dlr|dlclkp|sdlclkp)}
set physical_pattern   {__(fill|tap|decap|diode|conb)}
set scene [sta::cmd_scene]
set groups {buffers {0 0.0} logic {0 0.0}}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp $sequential_pattern $name] || [regexp $physical_pattern $name]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    set group [expr {[regexp $buffer_pattern $name] ? "buffers" : "logic"}]
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    lassign [dict get $groups $group] count total
    dict set groups $group [list [incr count] [expr {$total + $power}]]
}

set stream [open $report w]
dict for {group figures} $groups {
    lassign $figures count total
    puts $stream [format "%-8s %6d %8.3f" $group $count [expr {$total * 1e3}]]
}
close $stream
puts "wrote $report"
