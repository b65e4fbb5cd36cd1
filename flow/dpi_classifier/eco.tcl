# ============================================================================
# eco.tcl: incremental repair of the routed database
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

set_thread_count $threads
set ::start [clock seconds]
file mkdir $report_dir
read_stage $route_db
set_dont_use $dont_use_cells
read_built_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Violations on extracted parasitics
# ----------------------------------------------------------------------------
extract_corners $stage_dir/eco_spef

# Setup, slew and capacitance in functional mode with the test inputs held,
# hold with them free, as in the stages before
proc violations {} {
    global sdc_func stage_dir
    read_constraints $sdc_func
    read_corner_spefs $stage_dir/eco_spef
    set setup [sta::worst_slack_cmd max]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    read_flow_constraints
    read_corner_spefs $stage_dir/eco_spef
    set hold  [sta::worst_slack_cmd min]
    return [list setup $setup hold $hold slew $slew cap $cap]
}

set before [violations]
puts "before: $before"
set stream [open $report_dir/5_eco.rpt w]
puts $stream [format "%-8s %10s %10s %6s %6s" round setup_ns hold_ns slew cap]
puts $stream [format "%-8s %10.3f %10.3f %6d %6d" before \
    [expr {[dict get $before setup] * 1e9}] [expr {[dict get $before hold] * 1e9}] \
    [dict get $before slew] [dict get $before cap]]

set clean [expr {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
                 && [dict get $before slew] == 0 && [dict get $before cap] == 0}]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Only new and resized cells may move, so every other instance is locked
# around legalization. The nets of every touched instance lose their wires,
# and the detailed route then routes just those.
if {!$clean} {
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    read_constraints $sdc_func
    read_corner_spefs $stage_dir/eco_spef
    repair_design
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
    read_flow_constraints
    read_corner_spefs $stage_dir/eco_spef
    repair_timing -hold -hold_margin 0.05 -verbose

    set touched {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]
            && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend touched $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $touched] new or resized cells, [dict size $nets] nets rerouted"
    global_connect
    global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

    detailed_route -output_drc $report_dir/5_eco_drc.rpt -or_seed 42 -verbose 1
    if {[check_antennas -report_file $report_dir/5_eco_antennas.rpt]} {
        repair_antennas $diode_cell -iterations 1 -ratio_margin 30
        global_connect
        detailed_route -output_drc $report_dir/5_eco_drc.rpt -or_seed 42 -verbose 1
    }
    elapsed "eco route"

    write_db $eco_db
    extract_corners $stage_dir/eco_spef
    set after [violations]
    puts $stream [format "%-8s %10.3f %10.3f %6d %6d" after \
        [expr {[dict get $after setup] * 1e9}] [expr {[dict get $after hold] * 1e9}] \
        [dict get $after slew] [dict get $after cap]]
} else {
    puts $stream "no violations, database unchanged"
    write_db $eco_db
}
close $stream
elapsed "eco"
