# ============================================================================
# write_netlist.tcl: logical netlist of a stage database
# ============================================================================
set database $::env(CHECK_DB)
set netlist  $::env(CHECK_NETLIST)

# Tap and filler cells have no logic ports
read_db $database
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} $netlist
puts "wrote $netlist from $database"
