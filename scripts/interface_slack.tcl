# ============================================================================
# interface_slack.tcl: worst port slack of each interface
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl

foreach name {SLACK_DB SLACK_SPEF CORNER MODE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set database $::env(SLACK_DB)
set spef     $::env(SLACK_SPEF)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set report   $::env(REPORT)

foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "$file is missing or unreadable"
    }
}

# Setup at the slow corner, hold at the fast one
set delay_side(slow) max
set delay_side(fast) min
set check(max) setup
set check(min) hold
if {![info exists delay_side($corner)]} {
    error "CORNER must be slow or fast, not $corner"
}
set sdc(func)  $sdc_func
set sdc(shift) $sdc_shift
if {![info exists sdc($mode)]} {
    error "MODE must be func or shift, not $mode"
}
set side $delay_side($corner)

# ----------------------------------------------------------------------------
# Views, parasitics and constraints
# ----------------------------------------------------------------------------
# The SPEF is read before the SDC, because the port budgets take the mean
# clock arrival when the SDC is read. Read afterwards, every input path of
# release 1.1 started 44 ps late (scan_in[5] +0.067 ns, not +0.111 ns).
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc($mode)

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set groups {
    s_axis   inputs   {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}
    s_axis   outputs  {s_axis_tready}
    verdict  inputs   {verdict_ready}
    verdict  outputs  {verdict_data[*] verdict_valid}
    ahb      inputs   {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                       ahb_hwdata[*] ahb_hready hresetn}
    ahb      outputs  {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
    irq      outputs  {irq}
    scan     inputs   {scan_in[*] scan_en test_mode}
    scan     outputs  {scan_out[*]}
}

proc group_ports {direction patterns} {
    set want [expr {$direction eq "inputs" ? "input" : "output"}]
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        foreach port $found {
            if {[get_property $port direction] ne $want} {
                error "[get_full_name $port] is not an $want"
            }
            lappend ports $port
        }
    }
    return $ports
}

proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $::side -group_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# The cause of a group without a constrained path, as far as the timer shows
# it: every port held by case analysis, paths that reach no check, or paths
# that exist in the netlist and that an exception removes.
proc no_path_cause {direction ports} {
    set held 1
    foreach port $ports {
        if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] ni {0 1}} {
            set held 0
        }
    }
    if {$held} {
        return "held constant by case analysis in $::mode"
    }
    set through [expr {$direction eq "inputs" ? "-from" : "-to"}]
    if {[worst_path -unconstrained $through $ports] ne ""} {
        return "unconstrained in $::mode"
    }
    if {$direction eq "inputs"} {
        set reached [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set reached [get_fanin -to $ports -startpoints_only -flat]
    }
    if {[llength $reached]} {
        return "false path in $::mode"
    }
    return "no register reached"
}

proc path_line {interface direction path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    return [format "%-9s %-9s %9.3f  %s -> %s" $interface $direction \
        [get_property $path slack] $start $end]
}

set lines {}
foreach {interface direction patterns} $groups {
    set ports [group_ports $direction $patterns]
    set through [expr {$direction eq "inputs" ? "-from" : "-to"}]
    set path [worst_path $through $ports]
    if {$path eq ""} {
        lappend lines [format "%-9s %-9s %9s  %s" $interface $direction none \
            [no_path_cause $direction $ports]]
    } else {
        lappend lines [path_line $interface $direction $path]
    }
}

set path [worst_path]
if {$path eq ""} {
    error "no constrained $check($side) path in $database"
}
lappend lines [path_line block all $path]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports names its cells input<n> and output<n>. Later repairs can
# resize them, and hold repair can put a delay cell between one and its port.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName] -> kind]} {
        dict incr buffers [list $kind [[$inst getMaster] getName]]
    }
}
if {![dict size $buffers]} {
    error "no port buffers (input<n>, output<n>) in $database"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stream [open $report w]
puts $stream "corner     $corner"
puts $stream "mode       $mode"
puts $stream "check      $check($side)"
puts $stream "database   $database"
puts $stream "parasitics $spef"
puts $stream ""
puts $stream [format "%-9s %-9s %9s  %s" interface direction slack_ns "worst path or cause"]
puts $stream [join $lines \n]
puts $stream ""
puts $stream [format "%-9s %-32s %6s" buffer master count]
foreach key [lsort [dict keys $buffers]] {
    puts $stream [format "%-9s %-32s %6d" {*}$key [dict get $buffers $key]]
}
close $stream
puts [join $lines \n]
puts "wrote $report"
