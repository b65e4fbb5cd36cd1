# ============================================================================
# check_scan_inputs.tcl: scan inputs reach only scan-data pins
# ============================================================================
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]

set port_count 8
set repeater {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$}

# The functional false path from scan_in rests on the scan flop's mux, which
# passes SCD only while scan_en is 1. The chains have no lockup latch, because
# each shifts on one clock, so a latch or any other cell reached here fails.
# Its input would be a real path in functional mode.
proc scan_data_pin {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[[$iterm getMTerm] getName] eq "SCD" && [string match sky130_fd_sc_hd__sdf* $master]}]
}

proc pin_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Outputs of a repeater
proc repeater_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc single_input {inst} {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set failures 0
set found {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend found [$bterm getName]
    }
}
if {[llength $found] != $port_count} {
    puts "FAIL scan inputs: [llength $found] ports in $database, $port_count expected"
    incr failures
}

# ----------------------------------------------------------------------------
# Walk from each port
# ----------------------------------------------------------------------------
for {set index 0} {$index < $port_count} {incr index} {
    set port "scan_in\[$index\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "FAIL $port: no such port"
        incr failures
        continue
    }
    if {[$bterm getNet] eq "NULL"} {
        puts "FAIL $port: not connected"
        incr failures
        continue
    }

    set pending [list [$bterm getNet]]
    set seen {}
    set repeaters {}
    set terminals {}
    set bad {}
    set diodes 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1

        foreach other [$net getBTerms] {
            if {[$other getName] ne $port} {
                lappend terminals "port [$other getName]"
                lappend bad "port [$other getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            # An antenna diode drives nothing and carries no data
            if {[string match sky130_fd_sc_hd__diode_* $master] && [[$iterm getMTerm] getName] eq "DIODE"} {
                incr diodes
                continue
            }
            if {[regexp $repeater $master] && [single_input $inst]} {
                lappend repeaters [string map {\\ {}} [$inst getName]]
                lappend pending {*}[repeater_outputs $inst]
                continue
            }
            lappend terminals [pin_name $iterm]
            if {![scan_data_pin $iterm]} {
                lappend bad "[pin_name $iterm] ($master)"
            }
        }
    }

    if {![llength $terminals]} {
        puts "FAIL $port: reaches no pin"
        incr failures
    } elseif {[llength $bad]} {
        foreach pin $bad {
            puts "FAIL $port: $pin is not a scan-data pin"
        }
        incr failures [llength $bad]
    } else {
        set count [llength $terminals]
        set through [expr {[llength $repeaters] ? "through $repeaters" : "directly"}]
        set extra [expr {$diodes ? ", $diodes antenna diodes" : ""}]
        puts "PASS $port: $count pin[expr {$count == 1 ? {} : {s}}], [join $terminals {, }], $through$extra"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "scan-input-check: $failures FAIL lines for $database"
    exit 1
}
puts "scan-input-check: $port_count ports reach only scan-data pins in $database"
