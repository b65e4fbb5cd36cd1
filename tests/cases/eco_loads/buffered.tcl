# ============================================================================
# buffered.tcl: the same spare input on the buf_2 copy
# ============================================================================
eco_disconnect spare_far A
eco_connect spare_far A strong_out
