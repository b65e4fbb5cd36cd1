# ============================================================================
# power_file.tcl: the recovery's power reader on bad files
# ============================================================================
# Each file in CASE_DIR stands in for the output of data_power.tcl, with the
# child session replaced by a copy, and data_power must fail on every one.
set stream [open flow/dpi_classifier/recover.tcl]
set lines [split [read $stream] \n]
close $stream
set first [lsearch -regexp $lines {^proc data_power }]
set last  [lsearch -start [expr {max($first, 0)}] -exact $lines "\}"]
if {$first < 0 || $last < 0} {
    puts "FAIL no data_power in flow/dpi_classifier/recover.tcl"
    exit 1
}
set body [join [lrange $lines $first $last] \n]
set threads 1
eval $body

set cases [lsort [glob -nocomplain -directory $env(CASE_DIR) *.txt]]
if {![llength $cases]} {
    puts "FAIL no cases in $env(CASE_DIR)"
    exit 1
}
set output [file join [pwd] build/power_file_case.txt]
set passed 0
foreach case $cases {
    proc exec {args} [list file copy -force $case $output]
    if {[catch {data_power case.odb $output} message]} {
        puts "failed as expected [file tail $case]: $message"
    } else {
        puts "FAIL [file tail $case] was read: $message"
        incr passed
    }
}
exit [expr {$passed > 0}]
