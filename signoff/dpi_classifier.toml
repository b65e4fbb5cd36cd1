# ============================================================================
# dpi_classifier.toml: sign-off configuration of the hardened block
# ============================================================================

include = "signoff/dpi_classifier.limits.toml"
design  = "design.json"

[files]
synth = "build/dpi_classifier/1_synth.v"
odb   = "build/dpi_classifier/6_final.odb"
gds   = "build/dpi_classifier/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dpi_classifier.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpi_classifier_shift.sdc"]

# SRAM pins whose Liberty limit is the top of the macro's slew index
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "0.04 ns is the top of the macro's characterization index, which no sky130hd cell meets at the slow corner even into the bare pin; the pins are held to the SDC's max transition"

# Ports that the design does not read
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite: NONSEQ and SEQ are handled alike, so only htrans[1] (a transfer, not IDLE or BUSY) is read"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the core's reset_sync on clk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb_bridge.u_fabric_reset.*"]
modes  = ["func"]
reason = "hresetn is released on hclk by the fabric (interface specification, ports); it enters the core domain only through the bridge's reset_sync on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the resets reach the registers directly while shifting"

# Clock-domain crossings between clk and hclk (block plan, clocks and resets)
[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "irq_level", "u_ahb_bridge.u_request_sync.d", "u_ahb_bridge.xfer_ack"]
reason = "single-bit levels through sync_2ff: core ready and the interrupt level into hclk, the bridge's request toggle into clk and its acknowledge into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.xfer_entry", "u_ahb_bridge.xfer_region", "u_ahb_bridge.xfer_register",
          "u_ahb_bridge.xfer_wdata", "u_ahb_bridge.xfer_words", "u_ahb_bridge.xfer_write"]
reason = "the bridge's transfer fields are held from the request until its acknowledge, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.xfer_rdata"]
reason = "the read word is held from the core's acknowledge until the next request, and the AHB side takes it on the synchronized acknowledge"

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are replaced by scan flops at the floorplan and stitched into eight chains after global placement"

# Ports that the locked budgets leave out: the clocks, the resets, the scan
# ports in functional mode and the functional ports while shifting. Each takes
# the budget of its interface.
[[timing.port]]
name     = ["clk", "hclk", "rst_n"]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 11.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = ["s_axis_*", "verdict_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
