# ============================================================================
# power_groups.tcl: sign-off power split by cell group
# ============================================================================
# Inputs come from the environment (POWER_TABLE, POWER_JSON, POWER_LIMITS,
# POWER_DB, POWER_ACTIVITY), as does the output file POWER_REPORT.
set_thread_count [expr {[info exists ::env(POWER_THREADS)] ? $::env(POWER_THREADS) : 2}]

proc fail {message} {
    puts "FAIL power_groups: $message"
    exit 1
}

foreach name {POWER_TABLE POWER_JSON POWER_LIMITS POWER_DB POWER_ACTIVITY POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {POWER_TABLE POWER_JSON POWER_LIMITS POWER_DB POWER_ACTIVITY} {
    if {![file readable $::env($name)]} {
        fail "missing input $::env($name) ($name)"
    }
}

proc read_lines {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return [split [string trimright $text \n] \n]
}

proc is_number {text} {
    return [expr {[string is double -strict $text] && [regexp {^[-+0-9.eE]+$} $text]}]
}

# ----------------------------------------------------------------------------
# Sign-off total and SRAM power
# ----------------------------------------------------------------------------
package require json
if {[catch {json::json2dict [join [read_lines $::env(POWER_JSON)] \n]} report]} {
    fail "$::env(POWER_JSON) does not parse: $report"
}
if {![dict exists $report figures power_mw]} {
    fail "no figures/power_mw in $::env(POWER_JSON)"
}
set signoff_mw [dict get $report figures power_mw]
if {![is_number $signoff_mw]} {
    fail "power_mw is not a number: $signoff_mw"
}

# Core and standard-cell areas, for the shares of the spare cells
foreach figure {core_area_um2 cell_area_um2} {
    if {![dict exists $report figures $figure]} {
        fail "no figures/$figure in $::env(POWER_JSON)"
    }
    set signoff_area($figure) [dict get $report figures $figure]
    if {![is_number $signoff_area($figure)] || $signoff_area($figure) <= 0} {
        fail "$figure is not a positive number: $signoff_area($figure)"
    }
}

set macro_mw {}
set section ""
foreach line [read_lines $::env(POWER_LIMITS)] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} continue
    if {$section ne "power" || ![string match macro_mw* $line]} continue
    if {![regexp {^macro_mw\.("?)([A-Za-z0-9_]+)\1\s*=\s*(\S+)$} $line -> quote master value]
            || ![is_number $value]} {
        fail "unparsed line in \[power\] of $::env(POWER_LIMITS): $line"
    }
    dict set macro_mw $master $value
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
# Buffers, inverters and delay cells are split into clock and data later,
# from the database.
set kind_rules {
    gate     {^s?dlclkp$}
    flop     {^s?e?df[a-z]+$}
    buffer   {^(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)$}
    physical {^(tap[a-z0-9]*|fill|decap|diode|conb)$}
    logic    {^([ao][0-9][a-z0-9]*|n?(and|or)[2-4][a-z]*|xn?or[23]|mux2i?|mux4|maj3|ha|fa|fah|fahcin|fahcon|e(inv|buf)[np]|dl[xr][a-z]+)$}
}

proc cell_kind {master} {
    if {[dict exists $::macro_mw $master]} {
        return sram
    }
    if {![regsub {^sky130_fd_sc_hd__} $master {} base]} {
        return ""
    }
    regsub {_[0-9]+$} $base {} base
    foreach {kind pattern} $::kind_rules {
        if {[regexp $pattern $base]} {
            return $kind
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set lines [read_lines $::env(POWER_TABLE)]
if {[lindex $lines 0] ne $header} {
    fail "the header of $::env(POWER_TABLE) is not the power table's"
}
set table {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "line $number of $::env(POWER_TABLE) has [llength $fields] fields: $line"
    }
    lassign $fields name master internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![is_number $value]} {
            fail "line $number of $::env(POWER_TABLE) has a figure that is not a number: $line"
        }
    }
    # A line cut inside its last figure still reads as a number, so the
    # parts must add up to the total.
    set parts [expr {$internal + $switching + $leakage}]
    if {abs($parts - $total) > 1e-6 * abs($total) + 1e-15} {
        fail "line $number of $::env(POWER_TABLE) does not add up: $line"
    }
    if {[dict exists $table $name]} {
        fail "instance $name is listed twice in $::env(POWER_TABLE)"
    }
    set kind [cell_kind $master]
    if {$kind eq ""} {
        fail "no group takes cell $master (instance $name)"
    }
    dict set table $name [list $master $kind $internal $switching $leakage $total]
}
if {![dict size $table]} {
    fail "$::env(POWER_TABLE) holds no instance"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# The table's names are the timer's without escapes.
set instance_of {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $instance_of $name]} {
        fail "two instances of the database read $name once unescaped"
    }
    dict set instance_of $name $inst
}
dict for {name row} $table {
    if {![dict exists $instance_of $name]} {
        fail "instance $name of the table is not in the database"
    }
    set master [[[dict get $instance_of $name] getMaster] getName]
    if {$master ne [lindex $row 0]} {
        fail "instance $name is $master in the database and [lindex $row 0] in the table"
    }
}
set absent [expr {[dict size $instance_of] - [dict size $table]}]
if {$absent} {
    fail "$absent instances of the database are not in the table"
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# A walk from each clock port through buffers, inverters, delay cells and
# the clock pins of gates. It ends at register and SRAM clock pins, and any
# other load is listed.
proc output_nets {inst {pin ""}} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$pin ne "" && [[$iterm getMTerm] getName] ne $pin} continue
        lappend nets [$iterm getNet]
    }
    return $nets
}

set clock_net {}
set driver_of {}
set dummy_load {}
set flop_clock {}
set macro_clock {}
set other_loads {}
set physical_loads 0
foreach clock {clk hclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no net on clock port $clock in $::env(POWER_DB)"
    }
    set pending [list [list [$port getNet] 0 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net level gated
        set net_name [$net getName]
        if {[dict exists $clock_net $net_name]} {
            if {[dict get $clock_net $net_name] ne $clock} {
                fail "net $net_name is reached from both clk and hclk"
            }
            continue
        }
        dict set clock_net $net_name $clock
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            set pin  [[$iterm getMTerm] getName]
            set kind [cell_kind [[$inst getMaster] getName]]
            if {$kind eq "buffer"} {
                dict set driver_of $name [list $clock [expr {$level + 1}]]
                set outputs [output_nets $inst]
                if {![llength $outputs]} {
                    dict set dummy_load $name $clock
                }
                foreach next $outputs {
                    lappend pending [list $next [expr {$level + 1}] $gated]
                }
            } elseif {$kind eq "gate" && $pin eq "CLK"} {
                foreach next [output_nets $inst GCLK] {
                    lappend pending [list $next [expr {$level + 1}] 1]
                }
            } elseif {$kind eq "flop" && $pin in {CLK CLK_N}} {
                dict set flop_clock $name [list $clock $gated]
            } elseif {$kind eq "sram" && [string match clk* $pin]} {
                dict lappend macro_clock $name $clock
            } elseif {$kind eq "physical"} {
                incr physical_loads
            } else {
                lappend other_loads "$name/$pin on $net_name"
            }
        }
    }
}

# Nets the walk reached against the database's own clock marks
set unmarked 0
set marked_only 0
foreach net [$block getNets] {
    set reached [dict exists $clock_net [$net getName]]
    set marked  [expr {[$net getSigType] eq "CLOCK"}]
    if {$reached && !$marked} {
        incr unmarked
    } elseif {$marked && !$reached} {
        incr marked_only
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set group_names {
    clock_driver   "clock-net drivers"
    clock_load     "clock-tree loads, output open"
    gate           "clock gates"
    flop_gated     "flip-flops behind a gate"
    flop_free      "flip-flops, free"
    flop_unclocked "flip-flops, no clock reached"
    sram_liberty   "SRAMs, Liberty"
    sram_spec      "SRAMs, specification"
    data_buffer    "data buffers, inverters, delay cells"
    data_clkbuf    "  of which clkbuf on data nets"
    logic          "other logic"
    physical       "physical cells"
    spare          "spare cells"
}

proc add {array key row} {
    upvar #0 $array sums
    if {![info exists sums($key)]} {
        set sums($key) {0 0.0 0.0 0.0 0.0}
    }
    lassign $sums($key) count internal switching leakage total
    lassign $row row_internal row_switching row_leakage row_total
    set sums($key) [list [expr {$count + 1}] \
        [expr {$internal + $row_internal * 1e3}] [expr {$switching + $row_switching * 1e3}] \
        [expr {$leakage + $row_leakage * 1e3}] [expr {$total + $row_total * 1e3}]]
}

# Spare cells are taken by name before any other group, whatever their kind
# or nets, and are split by kind only for the timer groups below.
set units [$block getDbUnitsPerMicron]
set spare_area 0.0
set spare_master_area {}
set macro_count {}
dict for {name row} $table {
    set figures [lrange $row 2 5]
    set master [lindex $row 0]
    if {[string match spare_* $name]} {
        set cell [[dict get $instance_of $name] getMaster]
        set area [expr {double([$cell getWidth]) * [$cell getHeight] / $units / $units}]
        set spare_area [expr {$spare_area + $area}]
        dict set spare_master_area $master $area
        add spare_master $master $figures
        add groups spare $figures
        add groups [expr {[lindex $row 1] eq "flop" ? "spare_flop" : "spare_other"}] $figures
        continue
    }
    switch -- [lindex $row 1] {
        buffer {
            set inst [dict get $instance_of $name]
            set on_clock 0
            foreach net [output_nets $inst] {
                if {[dict exists $clock_net [$net getName]]} {
                    set on_clock 1
                }
            }
            if {$on_clock} {
                set group clock_driver
                lassign [dict get $driver_of $name] clock level
                add by_level "$clock $level" $figures
                add by_level "$clock all" $figures
                add by_master $master $figures
            } elseif {[dict exists $dummy_load $name]} {
                set group clock_load
                add load_master $master $figures
            } else {
                set group data_buffer
                if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
                    add groups data_clkbuf $figures
                }
            }
        }
        flop {
            if {![dict exists $flop_clock $name]} {
                set group flop_unclocked
            } elseif {[lindex [dict get $flop_clock $name] 1]} {
                set group flop_gated
            } else {
                set group flop_free
            }
        }
        sram {
            set group sram_liberty
            dict incr macro_count $master
        }
        default {
            set group [lindex $row 1]
        }
    }
    add groups $group $figures
}

foreach key [concat [dict keys $group_names] spare_flop spare_other] {
    if {![info exists groups($key)]} {
        set groups($key) {0 0.0 0.0 0.0 0.0}
    }
}

set spec_mw 0.0
dict for {master count} $macro_count {
    set spec_mw [expr {$spec_mw + $count * [dict get $macro_mw $master]}]
}
set groups(sram_spec) [list [tcl::mathop::+ {*}[dict values $macro_count]] {} {} {} $spec_mw]

set sum_mw 0.0
foreach {key title} $group_names {
    if {$key ne "data_clkbuf"} {
        set sum_mw [expr {$sum_mw + [lindex $groups($key) 4]}]
    }
}

# ----------------------------------------------------------------------------
# SRAM port activity
# ----------------------------------------------------------------------------
# The file gives each pin's toggle density (per second) and its share of
# time high, keyed INSTANCE.PIN with escapes removed.
set activity {}
foreach line [read_lines $::env(POWER_ACTIVITY)] {
    if {![string match {set "::so::activity(*} $line]} continue
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]
            || ![is_number $density] || ![is_number $duty]} {
        fail "unparsed line in $::env(POWER_ACTIVITY): $line"
    }
    dict set activity [subst -nocommands -novariables $key] [list $density $duty]
}
if {![dict size $activity]} {
    fail "no activity entry in $::env(POWER_ACTIVITY)"
}

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [list "[string map {\\ {}} [$inst getName]].[[$iterm getMTerm] getName]" \
                [[$inst getMaster] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName] port]
    }
    return {- -}
}

set period_ns ""
if {[dict exists $report figures period_clk_ns]} {
    set period_ns [dict get $report figures period_clk_ns]
}
set pin_lines {}
set access_lines {}
set missing_activity {}
set activity_notes {}
foreach name [lsort [dict keys $table]] {
    if {[lindex [dict get $table $name] 1] ne "sram"} continue
    set inst [dict get $instance_of $name]
    foreach pin {csb0 web0 csb1} {
        set low($pin) ""
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend missing_activity "$name.$pin (no net)"
            continue
        }
        set net [$iterm getNet]
        lassign [driver_of_net $net] driver driver_master
        set key "$name.$pin"
        if {![dict exists $activity $key]} {
            set key $driver
        }
        if {![dict exists $activity $key]} {
            lappend missing_activity "$name.$pin"
            lappend pin_lines [format "%-36s %-5s %-34s %-48s %8s %8s" $name $pin [$net getName] \
                $driver - -]
            continue
        }
        lassign [dict get $activity $key] density duty
        if {[dict exists $activity $driver] && [dict get $activity $driver] ne [list $density $duty]} {
            lappend activity_notes "$name.$pin and its driver $driver differ in the activity file"
        }
        set low($pin) [expr {1.0 - $duty}]
        set toggles -
        if {$period_ns ne ""} {
            set toggles [format %.4f [expr {$density * $period_ns * 1e-9}]]
        }
        if {[string match sky130_fd_sc_hd__conb_* $driver_master]} {
            append driver " (tie)"
        }
        lappend pin_lines [format "%-36s %-5s %-34s %-48s %8.4f %8s" $name $pin [$net getName] \
            $driver $low($pin) $toggles]
    }
    if {$low(csb0) ne "" && $low(web0) ne ""} {
        set low(write_lo) [expr {max(0.0, $low(csb0) + $low(web0) - 1.0)}]
        set low(write_hi) [expr {min($low(csb0), $low(web0))}]
    } else {
        set low(write_lo) ""
        set low(write_hi) ""
    }
    set columns {}
    foreach pin {csb0 web0 write_lo write_hi csb1} {
        if {$low($pin) eq ""} {
            lappend columns -
        } else {
            lappend columns [format %.4f $low($pin)]
        }
    }
    lappend access_lines [format "%-36s %8s %8s %8s %8s %8s" $name {*}$columns]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc group_line {title row} {
    lassign $row count internal switching leakage total
    set columns {}
    foreach value [list $internal $switching $leakage] {
        if {$value eq ""} {
            lappend columns -
        } else {
            lappend columns [format %.4f $value]
        }
    }
    return [format "%-38s %7d %10s %10s %10s %10.4f" $title $count {*}$columns $total]
}

set out {}
lappend out "power table  $::env(POWER_TABLE)"
lappend out "database     $::env(POWER_DB)"
lappend out "activity     $::env(POWER_ACTIVITY)"
lappend out ""
lappend out [format "%-38s %7s %10s %10s %10s %10s" group cells internal switching leakage total_mw]
foreach {key title} $group_names {
    lappend out [group_line $title $groups($key)]
}
lappend out [format "%-38s %7s %10s %10s %10s %10.4f" "sum of groups" "" "" "" "" $sum_mw]
lappend out [format "%-38s %7s %10s %10s %10s %10.4f" "sign-off power_mw" "" "" "" "" $signoff_mw]
set flops [expr {[lindex $groups(flop_gated) 0] + [lindex $groups(flop_free) 0] + [lindex $groups(flop_unclocked) 0]}]
lappend out ""
lassign $groups(spare) spare_count spare_internal spare_switching spare_leakage spare_total
lappend out [format "spare cells: %d cells, %.2f um2 (%.4f %% of the core area, %.4f %% of the standard-cell area), %.3f mW, of which leakage %.3f mW" \
    $spare_count $spare_area [expr {100.0 * $spare_area / $signoff_area(core_area_um2)}] \
    [expr {100.0 * $spare_area / $signoff_area(cell_area_um2)}] $spare_total $spare_leakage]
lappend out [format "flip-flops behind a gate: %d of %d (%.3f)" [lindex $groups(flop_gated) 0] $flops \
    [expr {$flops ? double([lindex $groups(flop_gated) 0]) / $flops : 0.0}]]
lappend out [format "clock nets: %d reached from the ports, %d of them not marked CLOCK, %d marked CLOCK but not reached" \
    [dict size $clock_net] $unmarked $marked_only]
lappend out [format "clock pins reached: %d of registers, %d of SRAMs" [dict size $flop_clock] \
    [llength [concat {*}[dict values $macro_clock]]]]
lappend out "antenna diodes on clock nets: $physical_loads"
lappend out "other loads on clock nets: [llength $other_loads]"
foreach load [lrange $other_loads 0 19] {
    lappend out "  $load"
}

set timer_lines {}
foreach {figure keys} {
    clock_power_mw         {clock_driver clock_load gate}
    sequential_power_mw    {flop_gated flop_free flop_unclocked spare_flop}
    combinational_power_mw {data_buffer logic physical spare_other}
    macro_power_mw         {sram_liberty sram_spec}
} {
    if {![dict exists $report figures $figure]} continue
    set ours 0.0
    foreach key $keys {
        set ours [expr {$ours + [lindex $groups($key) 4]}]
    }
    lappend timer_lines [format "%-24s %10.4f %10.4f   %s" $figure [dict get $report figures $figure] $ours $keys]
}
if {[llength $timer_lines]} {
    lappend out ""
    lappend out "Timer groups of the sign-off run against these groups"
    lappend out [format "%-24s %10s %10s   %s" figure signoff groups of]
    lappend out {*}$timer_lines
}

lappend out ""
lappend out "Clock-net drivers by tree level (level 1 is on the port net, and a clock gate counts as a level)"
lappend out [format "%-38s %7s %10s %10s %10s %10s" "clock level" cells internal switching leakage total_mw]
foreach key [lsort -dictionary [array names by_level]] {
    lappend out [group_line $key $by_level($key)]
}
lappend out ""
lappend out "Clock-net drivers by cell"
lappend out [format "%-38s %7s %10s %10s %10s %10s" master cells internal switching leakage total_mw]
foreach key [lsort -dictionary [array names by_master]] {
    lappend out [group_line $key $by_master($key)]
}

lappend out ""
lappend out "Clock-tree loads by cell (input on a clock net, no output net)"
lappend out [format "%-38s %7s %10s %10s %10s %10s" master cells internal switching leakage total_mw]
foreach key [lsort -dictionary [array names load_master]] {
    lappend out [group_line $key $load_master($key)]
}

lappend out ""
lappend out "Spare cells by cell (instance names beginning spare_, power in pW)"
lappend out [format "%-38s %7s %10s %10s %10s %10s %10s" master cells area_um2 internal switching leakage total_pw]
set spare_rows {}
foreach master [lsort -dictionary [array names spare_master]] {
    lassign $spare_master($master) count
    lappend spare_rows $master $spare_master($master) [expr {$count * [dict get $spare_master_area $master]}]
}
lappend spare_rows "all spare cells" $groups(spare) $spare_area
foreach {title row area} $spare_rows {
    lassign $row count internal switching leakage total
    set columns {}
    foreach value [list $internal $switching $leakage $total] {
        lappend columns [format %.3f [expr {$value * 1e9}]]
    }
    lappend out [format "%-38s %7d %10.2f %10s %10s %10s %10s" $title $count $area {*}$columns]
}

lappend out ""
lappend out "SRAM ports in the workload run (share of the run with the pin low)"
lappend out [format "%-36s %8s %8s %8s %8s %8s" instance csb0 web0 write_lo write_hi csb1]
lappend out {*}$access_lines
lappend out ""
lappend out "The activity file holds one toggle density and one duty per pin and"
lappend out "nothing joint, so the share of cycles with csb0 and web0 low together"
lappend out "(port 0 writes) cannot be read from it. It lies between write_lo and"
lappend out "write_hi. The duty is a share of time, which equals the share of clk"
lappend out "cycles only for a pin that changes on clk edges alone."
if {[llength $missing_activity]} {
    lappend out "No activity for [join $missing_activity {, }]."
}
lappend out {*}$activity_notes
lappend out ""
lappend out "SRAM pins with their nets and drivers (toggles per clk cycle)"
lappend out [format "%-36s %-5s %-34s %-48s %8s %8s" instance pin net driver low toggles]
lappend out {*}$pin_lines

set stream [open $::env(POWER_REPORT) w]
puts $stream [join $out \n]
close $stream
puts [join $out \n]
puts "wrote $::env(POWER_REPORT)"

if {abs($sum_mw - $signoff_mw) > 0.01} {
    fail [format "groups add up to %.3f mW, sign-off has %.3f mW" $sum_mw $signoff_mw]
}
