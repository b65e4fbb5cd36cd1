# ============================================================================
# eco_open_spare.tcl: database with a spare input joined and its output open
# ============================================================================
# IN_DB and OUT_DB name the databases. spare_ahb_1/A moves from its tie net
# to u_ahb_slave.stage_session, and its Y stays open. The net is named after
# its register, so that it stands in every synthesis of the RTL.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_ahb_1]
set net   [$block findNet u_ahb_slave.stage_session]
if {$spare eq "NULL" || $net eq "NULL"} {
    puts "FAIL eco_open_spare: no spare_ahb_1 or net u_ahb_slave.stage_session in $::env(IN_DB)"
    exit 1
}

# The spare and its tie net are do-not-touch, which would refuse the change
set pin [$spare findITerm A]
$spare setDoNotTouch false
[$pin getNet] setDoNotTouch false
$pin disconnect
$pin connect $net
write_db $::env(OUT_DB)
