# ============================================================================
# dpi_classifier_ports.sdc: port budgets and exceptions, both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock: ADU stream and verdict link
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set stream_outputs [get_ports s_axis_tready]
set verdict_inputs  [get_ports verdict_ready]
set verdict_outputs [get_ports {verdict_data[*] verdict_valid}]

set_input_delay  {*}$core -max 5.3 $stream_inputs
set_input_delay  {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 6.0 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

set_input_delay  {*}$core -max 5.3 $verdict_inputs
set_input_delay  {*}$core -min 0.0 $verdict_inputs
set_output_delay {*}$core -max 6.0 $verdict_outputs
set_output_delay {*}$core -min 0.0 $verdict_outputs

# ----------------------------------------------------------------------------
# Fabric clock: AHB-Lite, interrupt and fabric reset
# ----------------------------------------------------------------------------
# hresetn is released synchronously by the fabric, so it is timed as an AHB
# input (recovery and removal at the slave) and not as an asynchronous reset.
set fabric [at_mean_arrival hclk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

set_input_delay  {*}$fabric -max 11.0 $ahb_inputs
set_input_delay  {*}$fabric -min  0.0 $ahb_inputs
set_output_delay {*}$fabric -max 11.0 $ahb_outputs
set_output_delay {*}$fabric -min  0.0 $ahb_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on clk and chain 7 on hclk. scan_en and test_mode reach
# registers of both clocks.
set core_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_input  [get_ports {scan_in[7]}]
set fabric_scan_output [get_ports {scan_out[7]}]
set test_controls      [get_ports {scan_en test_mode}]

set_input_delay  {*}$core   -max 10.0 $core_scan_inputs
set_input_delay  {*}$core   -min  0.0 $core_scan_inputs
set_output_delay {*}$core   -max 10.0 $core_scan_outputs
set_output_delay {*}$core   -min  0.0 $core_scan_outputs

set_input_delay  {*}$fabric -max 10.0 $fabric_scan_input
set_input_delay  {*}$fabric -min  0.0 $fabric_scan_input
set_output_delay {*}$fabric -max 10.0 $fabric_scan_output
set_output_delay {*}$fabric -min  0.0 $fabric_scan_output

set_input_delay  {*}$core   -max 10.0 $test_controls
set_input_delay  {*}$core   -min  0.0 $test_controls
set_input_delay  {*}$fabric -max 10.0 -add_delay $test_controls
set_input_delay  {*}$fabric -min  0.0 -add_delay $test_controls

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through the two-stage reset
# synchronizer (or straight to the registers under test_mode), so it has no
# input delay. Its paths are bounded to one core period and take no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 13.33
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and hclk are asynchronous. Every crossing passes a synchronizer or a
# word held stable by a synchronized handshake, so its delay is bounded to one
# core period, without clock latency, and it takes no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] 13.33
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  13.33
# hresetn reaches the core only at the reset synchronizer of the bridge, which
# it clears asynchronously and which re-times its release, so the path needs a
# bound and not a capture edge. 20 ns leaves the on-chip path the 9 ns that
# the fabric's 11 ns input delay leaves of an hclk period.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] 20.0

# Hold between the asynchronous clocks has no meaning; see the bound above.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Slew limit and SRAM inputs
# ----------------------------------------------------------------------------
# The SRAM Liberty limits addr0, wmask0 and addr1 to 0.04 ns, which is the top
# of the macro's own slew index (0.00125, 0.005 and 0.04 ns) and which no
# sky130hd cell meets at the slow corner, even into the bare pin. Its setup
# tables are flat across that index. OpenSTA takes slew limits only on the
# design, clocks and ports, so the port-0 inputs (addr0, wmask0, din0, csb0,
# web0) are held to this design limit, half the cells' own 1.5 ns, which
# sky130hd drivers meet at the slow corner.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
