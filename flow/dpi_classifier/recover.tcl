# ============================================================================
# recover.tcl: data-path power recovery after the ECO rounds
# ============================================================================
# Sourced by eco.tcl once $eco_db holds the standing database. The step
# changes the database in memory, so it runs only when that is the
# standing one: a clean routed database, or the last round when it stands.
# It runs only with ECO_RECOVER=1. On release 1.0's ECO database it resized
# 1,447 cells and took out 794 buffers, whose 3,491 nets then took 23.5 min
# of detailed routing and two antenna rounds at 4 threads, before any figure
# of its own extraction was read, so make leaves it out until a whole ECO
# stage with it has been judged.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Floors on the step's own extraction, compared at the report's 1 ps. Where
# the standing figure is already below a floor, the step may not lower it.
set recover_setup_floor  0.076e-9
set recover_hold_floor   0.050e-9

# Downsizing. Pin slacks here and below are in ns, as the timer's
# properties read them.
set recover_percent      100
set recover_setup_margin 0.15
set recover_guard        0.106
set recover_setup_slack  0.30
set recover_hold_slack   0.15

# Buffers of the earlier repairs that may go, and the slack and extent (um)
# that the merged net must leave
set unbuffer_prefixes    {place wire load_slew rebuffer max_cap max_length split}
set unbuffer_setup_slack 0.30
set unbuffer_hold_slack  0.15
set unbuffer_reach       100.0
set unbuffer_fanout      8

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Data-cell power at the typical corner, in a session of its own
# (data_power.tcl), since this one holds the slow and fast corners only
proc data_power {database power_file} {
    global threads
    set command [list env POWER_DB=$database POWER_REPORT=$power_file THREADS=$threads \
        openroad -exit -no_init -threads $threads -log [file rootname $power_file].log \
        flow/dpi_classifier/data_power.tcl]
    file delete -force $power_file
    if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
        error "power of $database failed: $message"
    }
    set stream [open $power_file]
    set groups {}
    foreach line [split [string trim [read $stream]] \n] {
        if {![regexp {^(buffers|logic)\s+(\d+)\s+([0-9.]+)$} $line -> group count power]} {
            error "$power_file: unparsed line '$line'"
        }
        dict set groups $group [list $count $power]
    }
    close $stream
    if {[dict size $groups] != 2} {
        error "$power_file: [dict size $groups] groups, expected buffers and logic"
    }
    return $groups
}

proc pin_slack {iterm min_max} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [get_property $pin slack_$min_max]
}

# Figures at the report's 1 ps
proc picoseconds {figures name} {
    return [expr {round([dict get $figures $name] * 1e12)}]
}

# ----------------------------------------------------------------------------
# Standing database
# ----------------------------------------------------------------------------
set recover [expr {$repair && [info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER)}]
if {$repair && !$recover} {
    puts $stream "recovery not run (ECO_RECOVER unset or 0)"
} elseif {$recover && $clean} {
    set standing       before
    set standing_spef  $stage_dir/eco_spef_before
    set standing_label "routed database"
    set figures        [dict create before $before]
} elseif {$recover} {
    set standing       $best
    set standing_spef  $stage_dir/eco_spef_$best
    set standing_label [expr {$best eq "before" ? "routed database" : "round $best"}]
    if {$stop ne "" || $best ne [lindex [dict keys $figures] end]} {
        puts $stream "recovery not run: the database in memory is not the standing one ($standing_label)"
        set recover 0
    }
}
if {!$recover} {
    return
}
set standing_figures [dict get $figures $standing]

# ----------------------------------------------------------------------------
# Recovery round
# ----------------------------------------------------------------------------
set power_before [data_power $eco_db $stage_dir/eco_power_before.txt]
lassign [eco_snapshot] snapshot net_snapshot
global_route -start_incremental

# Hold slack with the test inputs free, setup slack in functional mode
read_flow_constraints
read_corner_spefs $standing_spef
set hold_slack {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [pin_slack $iterm min]
            if {![dict exists $hold_slack [$inst getName]] || $slack < [dict get $hold_slack [$inst getName]]} {
                dict set hold_slack [$inst getName] $slack
            }
        }
    }
}
read_constraints $sdc_func
read_corner_spefs $standing_spef

# Clock nets and cells, registers, clock gates, SRAMs and delay cells stay
# as they are. A register or gate resized would change the clock loads that
# the rounds balanced, and a delay cell swapped for a buffer of the same
# function would undo the hold repair. Cells near the worst setup or hold
# paths are held as well.
set held_insts {}
set held_nets  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set held [expr {[[$inst getMaster] isBlock] || $output eq "" || [$output getNet] eq "NULL"
                    || [[$output getNet] getSigType] eq "CLOCK" || [string match hold* [$inst getName]]
                    || [regexp {__(df|sdf|edf|dlx|dlr|sdlclkp|dlygate|dlymetal|clkdlybuf)} $master]}]
    if {!$held} {
        set held [expr {[pin_slack $output max] < $recover_setup_slack
                        || [dict get $hold_slack [$inst getName]] < $recover_hold_slack}]
    }
    if {$held && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "recovery: [llength $held_insts] cells and [llength $held_nets] clock nets held"

# Downsizing on the paths with slack. The margin does not bound the worst
# slack: on run-9's ECO database the downsizing took setup from +0.076 to
# +0.039 ns, and a sizing-only setup repair after it got back only to
# +0.063 ns. Resized cells on a path under the guard therefore go back to
# their old size, a pass at a time, until no path is under it.
repair_timing -recover_power $recover_percent -setup_margin $recover_setup_margin -verbose
for {set pass 1} {$pass <= 10} {incr pass} {
    set late {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} continue
        set old_master [lindex [dict get $snapshot $name] 0]
        if {$old_master eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [pin_slack $iterm max] < $recover_guard} {
                lappend late [list $inst $old_master]
                break
            }
        }
    }
    if {![llength $late]} break
    foreach entry $late {
        lassign $entry inst old_master
        $inst swapMaster [[ord::get_db] findMaster $old_master]
    }
    puts "recovery pass $pass: [llength $late] cells back to their old size,\
 setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
}

# Removal candidates
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
        || ![regexp "^([join $unbuffer_prefixes |])\[0-9\]+\$" [$inst getName]]
        || [$inst isDoNotTouch]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"
        || [$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"
        || [llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
    lappend candidates $inst
}

# A buffer goes when the merged net stays short and light and every path
# through it keeps its slack. Neither net of a removed buffer is touched by
# another removal, so each merge is judged on the wires as extracted.
set removed {}
set used_nets {}
foreach inst $candidates {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[dict exists $used_nets [$input getName]] || [dict exists $used_nets [$output getName]]} continue
    if {[dict get $hold_slack [$inst getName]] < $unbuffer_hold_slack
        || [pin_slack [$inst findITerm X] max] < $unbuffer_setup_slack} continue
    set driver ""
    set loads  0
    set xs {}
    set ys {}
    foreach net [list $input $output] {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || $loads > $unbuffer_fanout
        || [pin_slack $driver max] < $unbuffer_setup_slack} continue
    set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                     / double([$block getDefUnits])}]
    if {$reach > $unbuffer_reach} continue
    lappend removed [$inst getName]
    dict set used_nets [$input getName] 1
    dict set used_nets [$output getName] 1
}

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# remove_buffers stopped on GRT-0703 in the incremental route (no segment
# at the buffer pin, where it merges the two nets' routes), so each buffer
# is taken out in the database, as the midpoint buffers are put in, and its
# loads join the input net once the registers among them are free again.
# The cell count is checked after.
set cell_count [llength [$block getInsts]]
foreach name $removed {
    set inst   [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads  [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
if {[llength [$block getInsts]] != $cell_count - [llength $removed]} {
    error "recovery: [expr {$cell_count - [llength [$block getInsts]]}] cells removed,\
 [llength $removed] buffers chosen"
}

# Cells resized
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]
        && [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "recovery: $resized cells resized, [llength $removed] buffers removed"

# ----------------------------------------------------------------------------
# Route and judgement
# ----------------------------------------------------------------------------
set stop [eco_route recover $snapshot $net_snapshot]
if {$stop ne ""} {
    puts $stream "recovery stopped: detailed route ($stop), $standing_label kept"
    return
}
write_db $stage_dir/5_eco_recover.odb
extract_corners $stage_dir/5_eco_recover.odb $stage_dir/eco_spef_recover
set after [violations $stage_dir/eco_spef_recover]
puts "eco recovery: $after"
puts $stream [format "%-8s %10.3f %10.3f %6d %6d %10.3f" recover \
    [expr {[dict get $after setup] * 1e9}] [expr {[dict get $after hold] * 1e9}] \
    [dict get $after slew] [dict get $after cap] [expr {[dict get $after skew] * 1e9}]]
set power_after [data_power $stage_dir/5_eco_recover.odb $stage_dir/eco_power_after.txt]

puts $stream "recovery: $resized cells resized, [llength $removed] buffers removed,\
 [dict size $snapshot] cells before and [llength [$block getInsts]] after"
puts $stream "data cells at the typical corner (extracted wires, input activity 0.1):"
puts $stream [format "%-8s %12s %10s %12s %10s" group cells_before mw_before cells_after mw_after]
foreach group {buffers logic} {
    lassign [dict get $power_before $group] count_before mw_before
    lassign [dict get $power_after $group]  count_after  mw_after
    puts $stream [format "%-8s %12d %10.3f %12d %10.3f" $group $count_before $mw_before $count_after $mw_after]
}

# The clock wires are not rerouted, so the clk skew may not rise either
set setup_floor [expr {min(round($recover_setup_floor * 1e12), [picoseconds $standing_figures setup])}]
set hold_floor  [expr {min(round($recover_hold_floor * 1e12), [picoseconds $standing_figures hold])}]
if {[stands $after $standing_figures]
    && [picoseconds $after setup] >= $setup_floor && [picoseconds $after hold] >= $hold_floor
    && [dict get $after slew] <= [dict get $standing_figures slew]
    && [dict get $after cap] <= [dict get $standing_figures cap]
    && [picoseconds $after skew] <= [picoseconds $standing_figures skew]} {
    puts $stream "recovery stands"
    file copy -force $stage_dir/5_eco_recover.odb $eco_db
    file mtime $eco_db [clock seconds]
} else {
    puts $stream "recovery does not stand, $standing_label kept"
}
elapsed "eco recovery"
