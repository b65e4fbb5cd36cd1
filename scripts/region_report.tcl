# ============================================================================
# region_report.tcl: where each unit's registers are placed
# ============================================================================
# REGION_DB is the database. Prints the x range of each register group and
# of all standard cells, against the regions of the floorplan.
source flow/dpi_classifier/setup.tcl

proc fail {message} {
    puts "FAIL region_report: $message"
    exit 1
}

if {![info exists ::env(REGION_DB)] || ![file readable $::env(REGION_DB)]} {
    fail "no readable database in REGION_DB"
}
read_db $::env(REGION_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# The first pattern that matches a register name wins. Flat synthesis keeps
# the unit prefix on most registers, and the rest are named after the port
# or field that they hold.
set groups {
    adu_parser       {u_adu_parser.* descriptor* s_axis_*}
    issue_window     {u_issue_window.* issue_descriptor* issue_context* queue_count*}
    walk_contexts    {context_field* u_rule_walker.next_* u_rule_walker.record_pending*
                      u_rule_walker.write_pending*}
    walk_lanes       {u_rule_walker.read_* u_rule_walker.compare_* rule_capture*}
    session_tracker  {u_session_tracker.* session_capture*}
    ahb_side         {u_ahb_slave.* u_ahb_bridge.* u_table_port.* ahb_* irq* access_*}
    verdict_output   {verdict_* u_verdict_unit.skid_*}
    verdict_unit     {u_verdict_unit.* check_done_context*}
    reset            {u_core_reset.*}
    other            {*}
}

proc region_of {x} {
    foreach region {west session context rule east} {
        lassign [set ::region_$region] lx ux
        if {$x >= $lx && $x < $ux} {
            return $region
        }
    }
    return none
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    lappend cells $x
    if {![string match {sky130_fd_sc_hd__*df*} [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {group patterns} $groups {
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found 1
                break
            }
        }
        if {$found} {
            lappend place($group) $x
            break
        }
    }
}
if {![llength $cells]} {
    fail "no standard cells in $::env(REGION_DB)"
}

proc share {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "registers by group, x in um (10th, 50th and 90th percentile)"
puts [format "%-16s %6s %8s %8s %8s  %s" group count p10 p50 p90 region]
foreach {group patterns} $groups {
    if {![info exists place($group)]} continue
    set median [share $place($group) 0.5]
    puts [format "%-16s %6d %8.0f %8.0f %8.0f  %s" $group [llength $place($group)] \
        [share $place($group) 0.1] $median [share $place($group) 0.9] [region_of $median]]
}
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
puts ""
puts [format "standard cells %d, x at 50%% %.0f um, at 90%% %.0f um" [llength $cells] \
    [share $cells 0.5] [share $cells 0.9]]
if {[info exists place(verdict_output)]} {
    puts [format "verdict output registers x %.0f to %.0f um, %.0f um or more from the east core edge" \
        [share $place(verdict_output) 0.0] [share $place(verdict_output) 1.0] \
        [expr {$core_east - [share $place(verdict_output) 1.0]}]]
}
