# ============================================================================
# eco_open_spare.tcl: database with a spare input joined and its output open
# ============================================================================
# IN_DB and OUT_DB name the databases. spare_ahb_1/A moves from its tie net
# to the net of _29806_/A, and its Y stays open.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_ahb_1]
set gate  [$block findInst _29806_]
if {$spare eq "NULL" || $gate eq "NULL"} {
    puts "FAIL eco_open_spare: no spare_ahb_1 or _29806_ in $::env(IN_DB)"
    exit 1
}

# The spare and its tie net are do-not-touch, which would refuse the change
set pin [$spare findITerm A]
$spare setDoNotTouch false
[$pin getNet] setDoNotTouch false
$pin disconnect
$pin connect [[$gate findITerm A] getNet]
write_db $::env(OUT_DB)
