# ============================================================================
# eco_inverter_pair.tcl: trial ECO plan through two AHB spare inverters
# ============================================================================
# capture_entry[3] reaches the xor _29806_ through spare_ahb_1 and
# spare_ahb_7, so the function stays as it was. In release 1.2 the island
# stood about 730 um from the AHB slave's registers, so both new nets were
# long.
eco_create_net eco_capture_entry3_n
eco_create_net eco_capture_entry3

eco_disconnect spare_ahb_1 A
eco_connect    spare_ahb_1 A {u_ahb_slave.capture_entry\[3\]}
eco_connect    spare_ahb_1 Y eco_capture_entry3_n

eco_disconnect spare_ahb_7 A
eco_connect    spare_ahb_7 A eco_capture_entry3_n
eco_connect    spare_ahb_7 Y eco_capture_entry3

eco_disconnect _29806_ A
eco_connect    _29806_ A eco_capture_entry3
