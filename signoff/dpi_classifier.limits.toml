# dpi_classifier: the specification's limits for the one hardened level

kind  = "block"
kit   = "sky130hd"
cells = 70000                       # ceiling: twice the planned 35,000 cells

[limits]
ir_drop_pct = 3.0                   # per rail, with 5 mW per SRAM

[routing]
top_layer        = "met4"           # signals on met1 to met4
top_supply_layer = "met5"           # power grid on met4 and met5

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 13.33
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks, scan shift at 20 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.6]

# ADU stream: inputs 5.3 ns, tready as the link outputs
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Verdict link: outputs 6.0 ns, ready as the stream inputs
[[timing.port]]
name      = "verdict_*"
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# AHB-Lite and interrupt on hclk
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 11.0]
load_ff   = 20

# Scan ports in shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Throughput, latency and tree step, from the test bench
[[goal]]
figure = "bench_cycles_per_verdict"
max    = 6.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max    = 19

[[goal]]
figure = "bench_tree_step_cycles"
min    = 2
max    = 2

# Outline, fixed at RTL freeze from 46% starting utilization (cells after scan
# replacement plus the eight macros, over the core): die 3,624 x 1,047.2 um.
# The neighbors north and south cannot move, so it never grows.
[[goal]]
figure = "die_area_um2"
max    = 3795053

[[goal]]
figure = "die_width_um"
max    = 3624.0

[[goal]]
figure = "die_height_um"
max    = 1047.2
