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

# The technology LEF gives the cuts no resistance, and the extraction rules
# take it from there, so each cut gets the kit's resistance in ohms.
proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {mcon 9.3  via 4.5  via2 3.41  via3 3.41  via4 0.38} {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin  0.05
set slew_margin   20
set cap_margin    20
set hold_margin   0.15
# Global route estimates against sign-off's extraction of the same nets at
# the slow corner (run-6): setup on the worst loop, issue window to the
# context clock-gate enables, read +0.052 ns at global route and -0.378 ns
# at sign-off, a gap of 0.43 ns; the slew on long nets read 1.11 ns and
# 1.52 ns (place6828/A), a factor of 1.37. The repairs at global route
# therefore hold margins that cover both, and no net runs longer than the
# reach below, so that the wire resistance that the estimate misses stays
# small (700 um of met1 is about 0.6 kOhm). At 1,000 um, antenna repair
# placed 2,344 diodes against 1,640 at 700 um (run-7's first attempt and a trial).
set route_setup_margin 0.45
set route_slew_margin  40
# The reach was 700 um up to run-24. On run-25's clock-tree database the
# repair's own legalization, whose window is 500 sites (230 um) each way
# whatever the stage sets, then found no row for three buffers that it had
# put on long wires over macros (DPL-0036), and at 1,000 um it placed every
# buffer (trial from that database, 5 threads).
set route_wire_length  1000
# Resistance-aware layer assignment puts long nets on met3 and met4, whose
# resistance per um is a sixth of met1's and met2's: run-6's worst slew net
# ran 1,736 um on met1 and 1,057 um on met2 for a 1,423 um span (1.76 ns at
# its loads, 0.39 ns at its driver). On run-6's placement it routed without
# overflow, 0.5% shorter, and antenna repair then placed 1,640 diodes in five
# rounds instead of 2,503 (trial at global route, 7 threads).
set route_gr_options   -resistance_aware
# Repair after the antenna diodes (5_route.tcl). Off by default: on run-11's
# clock-tree database (gated RTL) its incremental route, or the antenna
# round after it, stopped on GRT-0232 in each trial. Without it the slew and
# capacitance pins that the diodes leave (45 in that trial) go to the ECO
# stage, whose rounds run repair_design on extracted wires.
# ROUTE_ANTENNA_REPAIR=1 runs it.
set route_antenna_repair [expr {[info exists ::env(ROUTE_ANTENNA_REPAIR)] ? $::env(ROUTE_ANTENNA_REPAIR) : 0}]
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
# SPEF of a written database at each corner, from a child session
# (extract.tcl), then read into this one
proc extract_corners {database spef_dir} {
    global threads
    set command [list env EXTRACT_DB=$database EXTRACT_DIR=$spef_dir THREADS=$threads \
        openroad -exit -no_init -threads $threads -log $spef_dir.log flow/dpi_classifier/extract.tcl]
    if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
        error "extraction of $database failed: $message (see $spef_dir.log)"
    }
    read_corner_spefs $spef_dir
}

proc read_corner_spefs {spef_dir} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
}

proc elapsed {step} {
    puts "elapsed [expr {[clock seconds] - $::start}] s: $step"
}

# Antenna repair after detailed routing: a round of diodes and a detailed
# route, until no net breaks the rule or three rounds have run
proc antenna_rounds {antenna_report drc_report} {
    global diode_cell
    for {set round 0} {$round < 3} {incr round} {
        set nets [check_antennas -report_file $antenna_report]
        puts "antenna round $round: $nets nets"
        if {!$nets} {
            return 0
        }
        repair_antennas $diode_cell -iterations 1 -ratio_margin 30
        global_connect
        detailed_route -output_drc $drc_report -or_seed 42 -verbose 1
    }
    set nets [check_antennas -report_file $antenna_report]
    puts "antenna rounds: $nets nets left"
    return $nets
}
