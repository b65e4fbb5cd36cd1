# ============================================================================
# untie_clk1.tcl: placed database with one SRAM clk1 off its tie cell
# ============================================================================
# IN_DB and OUT_DB name the databases. clk1 of u_rule_b0_lo moves from its
# tie cell's LO output to a new net that nothing drives.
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
write_db $::env(OUT_DB)
