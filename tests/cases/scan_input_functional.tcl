# ============================================================================
# scan_input_functional.tcl: database with a functional pin on scan_in[5]
# ============================================================================
# IN_DB and OUT_DB name the databases. The D input of beat_byte[96] leaves
# its own net for the output of scan_in[5]'s port buffer.
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Port buffer, past any hold cells in front of it
set net [[$block findBTerm {scan_in[5]}] getNet]
set buffer ""
for {set depth 0} {$depth < 4 && $buffer eq ""} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set net [[$inst findITerm X] getNet]
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        set buffer $inst
    }
}
if {$buffer eq ""} {
    puts "FAIL scan_input_functional: no port buffer on scan_in\[5\] in $::env(IN_DB)"
    exit 1
}

set flop [$block findInst {u_adu_parser.beat_byte\[96\]$_DFF_P_}]
if {$flop eq "NULL"} {
    puts "FAIL scan_input_functional: no beat_byte\[96\] flop in $::env(IN_DB)"
    exit 1
}
set pin [$flop findITerm D]
$pin disconnect
$pin connect $net
puts [string map {\\ {}} "connected [$flop getName]/D to [$net getName], the output of [$buffer getName]"]
write_db $::env(OUT_DB)
