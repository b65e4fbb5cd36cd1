# ============================================================================
# dpi_classifier_eco.toml: sign-off of the metal-only change 1.2.1
# ============================================================================

include = "signoff/dpi_classifier.limits.toml"
name    = "dpi_classifier_eco"
design  = "$eco_design"

# The new bench cases also run on the release 1.2 RTL (make eco-cases-on-1.2)
[vars]
eco_design = "build/eco/design.json"

# The patched sources' netlist, so that equiv proves the changed layout
# against it
[files]
synth = "build/dpi_classifier_eco/1_synth.v"
odb   = "build/dpi_classifier_eco/6_final.odb"
gds   = "build/dpi_classifier_eco/6_final.gds"

# Release 1.2's cells, fill cells, pins and outline stay, and so do the
# wires, vias and fill that layers names. Only met1 to met4 and the vias
# from mcon to via3 change.
[frozen]
start  = "build/dpi_classifier/6_final.odb"
keep   = ["base_layers", "pins", "outline"]
layers = ["li1", "via4", "met5"]
reason = "metal-only functional change on the spare cells of release 1.2"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The block's share of the specification's 3% per rail; the chip's grid
# takes the other 2% (block plan, power grid)
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# The chip feeds every met5 strap at both die edges and nowhere else, so the
# drop is measured from there (block plan, power grid).
[power]
sources.VDD = [
    ["met5", 0.8,   38.08], ["met5", 3623.2,   38.08],
    ["met5", 0.8,   65.28], ["met5", 3623.2,   65.28],
    ["met5", 0.8,   92.48], ["met5", 3623.2,   92.48],
    ["met5", 0.8,  119.68], ["met5", 3623.2,  119.68],
    ["met5", 0.8,  146.88], ["met5", 3623.2,  146.88],
    ["met5", 0.8,  174.08], ["met5", 3623.2,  174.08],
    ["met5", 0.8,  201.28], ["met5", 3623.2,  201.28],
    ["met5", 0.8,  228.48], ["met5", 3623.2,  228.48],
    ["met5", 0.8,  255.68], ["met5", 3623.2,  255.68],
    ["met5", 0.8,  282.88], ["met5", 3623.2,  282.88],
    ["met5", 0.8,  310.08], ["met5", 3623.2,  310.08],
    ["met5", 0.8,  337.28], ["met5", 3623.2,  337.28],
    ["met5", 0.8,  364.48], ["met5", 3623.2,  364.48],
    ["met5", 0.8,  391.68], ["met5", 3623.2,  391.68],
    ["met5", 0.8,  418.88], ["met5", 3623.2,  418.88],
    ["met5", 0.8,  446.08], ["met5", 3623.2,  446.08],
    ["met5", 0.8,  473.28], ["met5", 3623.2,  473.28],
    ["met5", 0.8,  500.48], ["met5", 3623.2,  500.48],
    ["met5", 0.8,  527.68], ["met5", 3623.2,  527.68],
    ["met5", 0.8,  554.88], ["met5", 3623.2,  554.88],
    ["met5", 0.8,  582.08], ["met5", 3623.2,  582.08],
    ["met5", 0.8,  609.28], ["met5", 3623.2,  609.28],
    ["met5", 0.8,  636.48], ["met5", 3623.2,  636.48],
    ["met5", 0.8,  663.68], ["met5", 3623.2,  663.68],
    ["met5", 0.8,  690.88], ["met5", 3623.2,  690.88],
    ["met5", 0.8,  718.08], ["met5", 3623.2,  718.08],
    ["met5", 0.8,  745.28], ["met5", 3623.2,  745.28],
    ["met5", 0.8,  772.48], ["met5", 3623.2,  772.48],
    ["met5", 0.8,  799.68], ["met5", 3623.2,  799.68],
    ["met5", 0.8,  826.88], ["met5", 3623.2,  826.88],
    ["met5", 0.8,  854.08], ["met5", 3623.2,  854.08],
    ["met5", 0.8,  881.28], ["met5", 3623.2,  881.28],
    ["met5", 0.8,  908.48], ["met5", 3623.2,  908.48],
    ["met5", 0.8,  935.68], ["met5", 3623.2,  935.68],
    ["met5", 0.8,  962.88], ["met5", 3623.2,  962.88],
    ["met5", 0.8,  990.08], ["met5", 3623.2,  990.08],
    ["met5", 0.8, 1017.28], ["met5", 3623.2, 1017.28]
]
sources.VSS = [
    ["met5", 0.8,   24.48], ["met5", 3623.2,   24.48],
    ["met5", 0.8,   51.68], ["met5", 3623.2,   51.68],
    ["met5", 0.8,   78.88], ["met5", 3623.2,   78.88],
    ["met5", 0.8,  106.08], ["met5", 3623.2,  106.08],
    ["met5", 0.8,  133.28], ["met5", 3623.2,  133.28],
    ["met5", 0.8,  160.48], ["met5", 3623.2,  160.48],
    ["met5", 0.8,  187.68], ["met5", 3623.2,  187.68],
    ["met5", 0.8,  214.88], ["met5", 3623.2,  214.88],
    ["met5", 0.8,  242.08], ["met5", 3623.2,  242.08],
    ["met5", 0.8,  269.28], ["met5", 3623.2,  269.28],
    ["met5", 0.8,  296.48], ["met5", 3623.2,  296.48],
    ["met5", 0.8,  323.68], ["met5", 3623.2,  323.68],
    ["met5", 0.8,  350.88], ["met5", 3623.2,  350.88],
    ["met5", 0.8,  378.08], ["met5", 3623.2,  378.08],
    ["met5", 0.8,  405.28], ["met5", 3623.2,  405.28],
    ["met5", 0.8,  432.48], ["met5", 3623.2,  432.48],
    ["met5", 0.8,  459.68], ["met5", 3623.2,  459.68],
    ["met5", 0.8,  486.88], ["met5", 3623.2,  486.88],
    ["met5", 0.8,  514.08], ["met5", 3623.2,  514.08],
    ["met5", 0.8,  541.28], ["met5", 3623.2,  541.28],
    ["met5", 0.8,  568.48], ["met5", 3623.2,  568.48],
    ["met5", 0.8,  595.68], ["met5", 3623.2,  595.68],
    ["met5", 0.8,  622.88], ["met5", 3623.2,  622.88],
    ["met5", 0.8,  650.08], ["met5", 3623.2,  650.08],
    ["met5", 0.8,  677.28], ["met5", 3623.2,  677.28],
    ["met5", 0.8,  704.48], ["met5", 3623.2,  704.48],
    ["met5", 0.8,  731.68], ["met5", 3623.2,  731.68],
    ["met5", 0.8,  758.88], ["met5", 3623.2,  758.88],
    ["met5", 0.8,  786.08], ["met5", 3623.2,  786.08],
    ["met5", 0.8,  813.28], ["met5", 3623.2,  813.28],
    ["met5", 0.8,  840.48], ["met5", 3623.2,  840.48],
    ["met5", 0.8,  867.68], ["met5", 3623.2,  867.68],
    ["met5", 0.8,  894.88], ["met5", 3623.2,  894.88],
    ["met5", 0.8,  922.08], ["met5", 3623.2,  922.08],
    ["met5", 0.8,  949.28], ["met5", 3623.2,  949.28],
    ["met5", 0.8,  976.48], ["met5", 3623.2,  976.48],
    ["met5", 0.8, 1003.68], ["met5", 3623.2, 1003.68],
    ["met5", 0.8, 1030.88], ["met5", 3623.2, 1030.88]
]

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
