# ============================================================================
# spare_list.tcl: spare-cell list of a database
# ============================================================================
# SPARE_DB is the database and SPARE_LIST the CSV written. With
# SPARE_REFERENCE, a list written from an earlier stage, every spare cell
# must still stand with its master and place, and none may be added or lost.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set rows {}
set area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(.+)_(\d+|tie)$} $name -> island]} {
        error "spare_list: no island in the name $name"
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend rows [format "%s,%s,%s,%.3f,%.3f" $name [$master getName] $island \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {![llength $rows]} {
    error "spare_list: $::env(SPARE_DB) holds no spare cells"
}
set rows [lsort $rows]
set islands [lsort -unique [lmap row $rows {lindex [split $row ,] 2}]]

set stream [open $::env(SPARE_LIST) w]
puts $stream "# Spare cells of $::env(SPARE_DB), written by scripts/spare_list.tcl"
puts $stream "instance,master,island,x_um,y_um"
puts $stream [join $rows \n]
close $stream
puts [format "spare_list: %d cells in %d islands, %.1f um2, written to %s" \
    [llength $rows] [llength $islands] $area $::env(SPARE_LIST)]

# ----------------------------------------------------------------------------
# Against an earlier stage
# ----------------------------------------------------------------------------
if {[info exists ::env(SPARE_REFERENCE)]} {
    set stream [open $::env(SPARE_REFERENCE)]
    set reference {}
    foreach line [split [string trim [read $stream]] \n] {
        if {[string match "#*" $line] || $line eq "instance,master,island,x_um,y_um"} continue
        if {[llength [split $line ,]] != 5} {
            error "spare_list: unparsed line '$line' in $::env(SPARE_REFERENCE)"
        }
        lappend reference $line
    }
    close $stream
    set reference [lsort $reference]
    set lost  [lmap row $reference {expr {$row in $rows ? [continue] : $row}}]
    set added [lmap row $rows {expr {$row in $reference ? [continue] : $row}}]
    if {[llength $lost] || [llength $added]} {
        foreach row $lost {
            puts "FAIL spare changed or lost: $row"
        }
        foreach row $added {
            puts "FAIL spare changed or added: $row"
        }
        error "spare_list: [llength $lost] spare cells of $::env(SPARE_REFERENCE) changed or lost, [llength $added] changed or added"
    }
    puts "PASS spare_list: [llength $rows] spare cells as in $::env(SPARE_REFERENCE)"
}
