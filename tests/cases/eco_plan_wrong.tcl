# ============================================================================
# eco_plan_wrong.tcl: ECO plan that breaks one flop of the patched netlist
# ============================================================================
# The stage_session flop is fed from its own output, so it never loads. Only
# its next state changes, and the proof must name it.
eco_disconnect {u_ahb_slave.stage_session$_DFFE_PP_} D
eco_connect    {u_ahb_slave.stage_session$_DFFE_PP_} D {u_ahb_slave.stage_session}
