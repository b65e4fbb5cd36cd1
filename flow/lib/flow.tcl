# ============================================================================
# flow.tcl: procedures shared by the OpenROAD stages
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Technology, cells and SRAM abstracts, and Liberty at the slow and fast
# corners. The SRAM's typical view stands in at both.
proc read_views {} {
    global tech_lef cell_lef sram_lef sram_lib sram_kit_dir sram_master corners corner_lib
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef

    # The kit's other SRAM abstracts are read as installed, so a netlist links
    # only against macros that the current memory release still ships.
    foreach lef [lsort [glob -directory $sram_kit_dir/lef sky130_sram_*.lef]] {
        if {[file rootname [file tail $lef]] ne $sram_master} {
            read_lef $lef
        }
    }
    # The SRAM Liberty is read once for each corner.
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $corner_lib($corner)
        read_liberty -corner $corner $sram_lib
    }
}

proc read_stage {database} {
    global rc_setup
    read_views
    read_db $database
    source $rc_setup
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Reads an SDC and fails on any warning that it raises, such as a name that
# matches nothing.
# read_sdc adds to what the session already holds, and only the functional
# SDC cuts the scan ports, so those false paths are taken out first. A shift
# SDC read after the functional one would leave the scan ports untimed.
proc read_constraints {file} {
    set scan_inputs  [get_ports -quiet {scan_in[*]}]
    set scan_outputs [get_ports -quiet {scan_out[*]}]
    if {[llength $scan_inputs]} {
        unset_path_exceptions -from $scan_inputs
    }
    if {[llength $scan_outputs]} {
        unset_path_exceptions -to $scan_outputs
    }

    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$file: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$file raised [llength $warnings] warnings:\n[join $warnings \n]"
    }
}

# The flow times the functional SDC with scan_en and test_mode free, so that
# the shift and reset-bypass paths get hold repair as well.
# The functional false path from scan_in is narrowed to setup here, because
# the scan inputs' hold paths to each chain's first flop are shift paths that
# only this view repairs. Their setup against the functional period binds in
# no mode.
proc read_flow_constraints {} {
    global sdc_func
    read_constraints $sdc_func
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {stage} {
    global report_dir
    set file $report_dir/$stage.rpt
    sta::redirect_file_begin $file
    puts "setup, slow corner"
    report_wns -digits 3
    report_tns -digits 3
    puts "\nhold, worst corner"
    report_worst_slack -min -digits 3
    puts ""
    report_checks -path_delay max -corner slow -group_path_count 10 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    sta::redirect_file_end
    puts "wrote $file"
}
