# ============================================================================
# eco_plan_same.tcl: ECO plan that leaves the function as it was
# ============================================================================
# The stage_session flop leaves hclk and joins it again.
eco_disconnect {u_ahb_slave.stage_session$_DFFE_PP_} CLK
eco_connect    {u_ahb_slave.stage_session$_DFFE_PP_} CLK hclk
