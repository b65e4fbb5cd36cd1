# ============================================================================
# drop_landing.tcl: routed database with one spare output landing removed
# ============================================================================
# IN_DB and OUT_DB name the databases, and DROPPED_PIN the file that gets
# the name of the pin whose landing wire was destroyed.
read_db $::env(IN_DB)
set block [ord::get_db_block]

set chosen ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[string match spare_*_landing [$net getName]] && [$net getWire] ne "NULL"} {
        set chosen $net
        break
    }
}
if {$chosen eq ""} {
    puts "FAIL drop_landing: no spare output landing in $::env(IN_DB)"
    exit 1
}

set iterm [lindex [$chosen getITerms] 0]
set pin   [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
$chosen setDoNotTouch false
odb::dbWire_destroy [$chosen getWire]
write_db $::env(OUT_DB)

set stream [open $::env(DROPPED_PIN) w]
puts $stream $pin
close $stream
puts "drop_landing: removed the landing of $pin"
