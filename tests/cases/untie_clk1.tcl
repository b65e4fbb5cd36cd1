# ============================================================================
# untie_clk1.tcl: placed database with tied clock pins moved off their ties
# ============================================================================
# IN_DB and OUT_DB name the databases. clk1 of u_rule_b0_lo, and CLK of the
# first spare flop, move from their tie cell's LO output to new nets that
# nothing drives.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set inst  [$block findInst u_rule_table.u_rule_b0_lo.u_macro]
if {$inst eq "NULL"} {
    puts "FAIL untie_clk1: no u_rule_b0_lo macro in $::env(IN_DB)"
    exit 1
}
set pin [$inst findITerm clk1]
$pin disconnect
$pin connect [odb::dbNet_create $block untied_clk1]

set spare ""
foreach candidate [lsort [lmap inst [$block getInsts] {
        expr {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"
              ? [$inst getName] : [continue]}}]] {
    set spare [$block findInst $candidate]
    break
}
if {$spare eq ""} {
    puts "FAIL untie_clk1: no spare flop in $::env(IN_DB)"
    exit 1
}
# The island's tie net is do-not-touch, which would refuse the change
set pin [$spare findITerm CLK]
[$pin getNet] setDoNotTouch false
$pin disconnect
$pin connect [odb::dbNet_create $block untied_spare_clock]
puts "untied [$spare getName]/CLK"
write_db $::env(OUT_DB)
