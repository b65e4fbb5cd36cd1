# ============================================================================
# check_clock_targets.tcl: clock reports against the plan's targets
# ============================================================================
# tclsh tests/clock/check_clock_targets.tcl PLAN REPORT_DIR STAGE
# Reads the table that follows the comment ".. clock targets" in PLAN and
# the reports REPORT_DIR/STAGE_clock_{slow,typ,fast}.rpt of clock_report.tcl.

lassign $argv plan_file report_dir stage
if {$stage eq ""} {
    puts "usage: check_clock_targets.tcl PLAN REPORT_DIR STAGE"
    exit 2
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set stream [open $plan_file]
set lines [split [read $stream] \n]
close $stream

set start [lsearch -exact $lines ".. clock targets"]
if {$start < 0} {
    puts "FAIL no clock target table in $plan_file"
    exit 1
}
set rules 0
set targets {}
foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^=+( +=+)+$} $line]} {
        incr rules
        if {$rules == 3} break
        continue
    }
    if {$rules != 2 || [string trim $line] eq ""} continue
    if {![regexp {^(clk|hclk) +(skew|insertion|slew) +\S.*? +([0-9.]+) +([0-9.]+) +([0-9.]+)$} \
            $line -> clock figure slow typ fast]} {
        puts "FAIL unparsed target row: $line"
        exit 1
    }
    lappend targets [list $clock $figure [dict create slow $slow typ $typ fast $fast]]
}
if {[llength $targets] == 0} {
    puts "FAIL the clock target table in $plan_file has no rows"
    exit 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Group lines: name, pins, min, mean, max, skew, off_mean. The slew line gives
# the worst register clock pin of each clock.
proc read_report {path} {
    if {![file exists $path]} {
        error "missing report $path"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    set figures {}
    foreach clock {clk hclk} {
        if {![regexp -line "^$clock all +\\d+ +(\\S+) +(\\S+) +(\\S+) +(\\S+) +(\\S+)\$" $text \
                -> low mean high skew off]} {
            error "no '$clock all' line in $path"
        }
        dict set figures $clock skew $skew
        dict set figures $clock insertion $mean
        if {![regexp -line "^worst clock slew, $clock +registers +(\\S+) ns at \\S+\$" $text -> slew]} {
            error "no register slew line of $clock in $path"
        }
        dict set figures $clock slew $slew
    }
    return $figures
}

set failures 0
foreach corner {slow typ fast} {
    set path $report_dir/${stage}_clock_$corner.rpt
    if {[catch {read_report $path} figures]} {
        puts "FAIL $figures"
        incr failures
        continue
    }
    foreach target $targets {
        lassign $target clock figure limits
        set limit    [dict get $limits $corner]
        set measured [dict get $figures $clock $figure]
        set verdict  [expr {$measured <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%-4s %-5s %-4s %-10s %7.3f ns, target at most %5.3f ns" \
            $verdict $corner $clock $figure $measured $limit]
    }
}
if {$failures} {
    puts "clock targets: $failures missed or unread"
    exit 1
}
puts "clock targets: all met"
