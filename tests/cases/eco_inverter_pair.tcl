# ============================================================================
# eco_inverter_pair.tcl: trial ECO plan through two AHB spare inverters
# ============================================================================
# capture_entry[3] reaches the xor _29806_ through spare_ahb_19 and
# spare_ahb_20, so the function stays as it was. The island stands about
# 730 um from the AHB slave's registers, so both new nets are long.
eco_create_net eco_capture_entry3_n
eco_create_net eco_capture_entry3

eco_disconnect spare_ahb_19 A
eco_connect    spare_ahb_19 A {u_ahb_slave.capture_entry\[3\]}
eco_connect    spare_ahb_19 Y eco_capture_entry3_n

eco_disconnect spare_ahb_20 A
eco_connect    spare_ahb_20 A eco_capture_entry3_n
eco_connect    spare_ahb_20 Y eco_capture_entry3

eco_disconnect _29806_ A
eco_connect    _29806_ A eco_capture_entry3
