# ============================================================================
# eco_moved_spare.tcl: bad ECO plan that moves a spare by one site
# ============================================================================
eco_create_net eco_moved_spare

eco_connect spare_ahb_1 Y eco_moved_spare

set spare [$block findInst spare_ahb_1]
lassign [$spare getLocation] x y
# odb refuses to move a FIRM cell (ODB-0359), so the plan unfixes it first
$spare setDoNotTouch false
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 460}] $y
