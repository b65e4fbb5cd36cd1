# ============================================================================
# spares.tcl: spare-cell use and rerouted wires of the ECO
# ============================================================================
proc fail {message} {
    puts "FAIL spare_use: $message"
    exit 1
}

foreach name {ECO_DB ECO_NETS SPARE_USE SPARE_REPORT SPARE_SHAPES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ECO_DB ECO_NETS} {
    if {![file readable $::env($name)]} {
        fail "missing input $::env($name) ($name)"
    }
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
    return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc signal_iterms {inst direction} {
    return [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq $direction
              ? $iterm : [continue]}
    }]
}

# ----------------------------------------------------------------------------
# Islands and their tie nets
# ----------------------------------------------------------------------------
set spares {}
set tie_net {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(.+)_(\d+|tie)$} $name -> island kind]} {
        fail "no island in the name $name"
    }
    if {$kind eq "tie"} {
        set low [$inst findITerm LO]
        if {$low eq "NULL" || [$low getNet] eq "NULL"} {
            fail "tie cell $name has no LO net"
        }
        dict set tie_net $island [[$low getNet] getName]
    } else {
        dict set spares $name [list $inst $island]
    }
}
if {![dict size $spares]} {
    fail "$::env(ECO_DB) holds no spare cells"
}

# ----------------------------------------------------------------------------
# Use of each spare
# ----------------------------------------------------------------------------
# A spare is in use once an input leaves its island's tie net or an output
# joins a net. It must then drive a load, and no input may float.
set rows {}
set used {}
set failures 0
dict for {name entry} $spares {
    lassign $entry inst island
    if {![dict exists $tie_net $island]} {
        fail "island $island of $name has no tie cell"
    }
    set tie [dict get $tie_net $island]
    set inputs {}
    set open_inputs {}
    foreach iterm [signal_iterms $inst INPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open_inputs [[$iterm getMTerm] getName]
        } elseif {[$net getName] ne $tie} {
            lappend inputs "[[$iterm getMTerm] getName]=[plain [$net getName]]"
        }
    }
    set outputs {}
    set loads {}
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend outputs [plain [$net getName]]
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} {
                lappend loads [pin_name $other]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads "port:[plain [$bterm getName]]"
        }
    }
    set state spare
    if {[llength $inputs] || [llength $outputs] || [llength $open_inputs]} {
        set state used
        dict set used $name [list $island [[$inst getMaster] getName] $outputs $loads $inputs]
        if {![llength $loads]} {
            puts "FAIL spare_use: $name drives no load (outputs [join $outputs { }])"
            incr failures
        }
        if {[llength $open_inputs]} {
            puts "FAIL spare_use: $name has open inputs [join $open_inputs { }]"
            incr failures
        }
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name [[$inst getMaster] getName] $island [um $x] [um $y] $state \
        [join $outputs " "] [join [lsort $loads] " "] [join $inputs " "]]
}

set stream [open $::env(SPARE_USE) w]
puts $stream "# Spare-cell use in $::env(ECO_DB), written by flow/eco/spares.tcl"
puts $stream "instance,master,island,x_um,y_um,state,output_net,loads,inputs"
foreach row [lsort -index 0 $rows] {
    puts $stream [join $row ,]
}
close $stream

# ----------------------------------------------------------------------------
# Counts by island and by master
# ----------------------------------------------------------------------------
set by_island {}
set by_master {}
foreach row $rows {
    lassign $row name master island x y state
    foreach {table key} [list by_island $island by_master $master] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key {0 0}
        }
        lassign [dict get [set $table] $key] cells taken
        dict set $table $key [list [incr cells] [expr {$taken + ($state eq "used")}]]
    }
}

proc count_table {title table} {
    set lines [list [format "%-28s %6s %6s %6s" $title cells used left]]
    set total_cells 0
    set total_used 0
    foreach key [lsort -dictionary [dict keys $table]] {
        lassign [dict get $table $key] cells taken
        lappend lines [format "%-28s %6d %6d %6d" $key $cells $taken [expr {$cells - $taken}]]
        incr total_cells $cells
        incr total_used $taken
    }
    lappend lines [format "%-28s %6d %6d %6d" all $total_cells $total_used [expr {$total_cells - $total_used}]]
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------
# ECO_NETS lists each net that the ECO routed again and why (apply.tcl)
set stream [open $::env(ECO_NETS)]
set net_lines [split [string trim [read $stream]] \n]
close $stream
set rerouted {}
foreach line $net_lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2} {
        fail "unparsed line '$line' in $::env(ECO_NETS)"
    }
    lassign $fields name source
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name of $::env(ECO_NETS) is not in $::env(ECO_DB)"
    }
    dict set rerouted $name [list $net $source]
}

# Straight runs of a wire, from its path points. One decoder serves every
# net (see apply.tcl).
set wire_decoder [odb::dbWireDecoder]

proc wire_runs {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set runs {}
    set decoder $::wire_decoder
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $point ne $last} {
                lappend runs [list [[$decoder getLayer] getName] {*}$last {*}$point]
            }
            set last $point
        }
    }
    return $runs
}

proc box_line {kind name box} {
    return [join [list $kind $name "" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
}

# ----------------------------------------------------------------------------
# Shapes for the picture
# ----------------------------------------------------------------------------
set stream [open $::env(SPARE_SHAPES) w]
puts $stream "# ECO shapes of $::env(ECO_DB), written by flow/eco/spares.tcl"
puts $stream "kind,name,layer,x1_um,y1_um,x2_um,y2_um"
puts $stream [box_line die $::env(ECO_DB) [$block getDieArea]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $stream [box_line macro [plain [$inst getName]] [$inst getBBox]]
    }
}
dict for {name entry} $spares {
    lassign $entry inst island
    set kind [expr {[dict exists $used $name] ? "used" : "spare"}]
    puts $stream [box_line $kind $name [$inst getBBox]]
}
set run_count 0
dict for {name entry} $rerouted {
    lassign $entry net source
    foreach run [wire_runs $net] {
        lassign $run layer x1 y1 x2 y2
        puts $stream [join [list $source [plain $name] $layer [um $x1] [um $y1] [um $x2] [um $y2]] ,]
        incr run_count
    }
}
close $stream

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stream [open $::env(SPARE_REPORT) w]
puts $stream "Spare-cell use in $::env(ECO_DB), written by flow/eco/spares.tcl"
puts $stream ""
puts $stream [count_table island $by_island]
puts $stream ""
puts $stream [count_table master $by_master]
puts $stream "tie cells, one an island, are not counted: [dict size $tie_net]"
puts $stream ""
puts $stream [format "%-18s %-28s %-30s %s" spare master output_net loads]
foreach name [lsort -dictionary [dict keys $used]] {
    lassign [dict get $used $name] island master outputs loads inputs
    puts $stream [format "%-18s %-28s %-30s %s" $name $master [join $outputs " "] [join [lsort $loads] " "]]
    puts $stream [format "%-18s %-28s inputs %s" "" "" [join $inputs " "]]
}
puts $stream ""
set sources {}
dict for {name entry} $rerouted {
    dict lappend sources [lindex $entry 1] [plain $name]
}
foreach source [lsort [dict keys $sources]] {
    puts $stream [format "%-8s %4d nets: %s" $source [llength [dict get $sources $source]] \
        [join [lsort [dict get $sources $source]] " "]]
}
close $stream

puts "spare_use: [dict size $used] of [dict size $spares] spare cells used,\
    [dict size $rerouted] rerouted nets in $run_count runs, written to $::env(SPARE_USE)"
if {$failures} {
    error "spare_use: $failures failures"
}
