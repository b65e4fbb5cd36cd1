# ============================================================================
# eco_moved_spare.tcl: bad ECO plan that moves a spare by one site
# ============================================================================
eco_create_net eco_moved_spare

eco_connect spare_ahb_19 Y eco_moved_spare

set spare [$block findInst spare_ahb_19]
lassign [$spare getLocation] x y
$spare setDoNotTouch false
$spare setLocation [expr {$x + 460}] $y
