# ============================================================================
# weak.tcl: a far spare input on a nor3_1 output
# ============================================================================
eco_disconnect spare_far A
eco_connect spare_far A weak_out
