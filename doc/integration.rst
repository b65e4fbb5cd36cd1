.. ===========================================================================
.. integration.rst: chip integration notes for dpi_classifier
.. ===========================================================================

=========================================
dpi_classifier: Integration Notes
=========================================

1 The block
===========

dpi_classifier is delivered as one hard macro for the chip floorplan, between
the port MAC cluster to the north and the frame buffer to the south. It is a
3.5:1 strip of 3,624 by 1,047.2 um on sky130hd, with eight SRAM macros,
a core clock of 75 MHz and an AHB-Lite fabric clock of 50 MHz. Its function,
ports and registers are given in the interface specification, and its
floorplan and clocking in the block specification.

2 Hand-off views
================

The views are built by ``make views``, which writes them to
build/dpi_classifier/views/ from the final routed database. The file names
are set by the flow. The views are listed below.

============  ====================================================================  ================================================
View          Content                                                               Variants
============  ====================================================================  ================================================
GDS           Full layout, SRAM macros included                                     One
Abstract LEF  Outline, pins, met5 supply straps, routing blockages on met1 to met4  One
Liberty       Timing model of the block at its ports                                ss 100 C 1.60 V, tt 25 C 1.80 V, ff -40 C 1.95 V
Netlist       Gate-level Verilog with scan chains stitched                          One
SPEF          Extracted parasitics of the routed block                              One per corner
SDC           Block constraints                                                     One per mode (func, shift)
============  ====================================================================  ================================================

Setup is constrained at ss with 5% OCV, and hold at ss and ff.

3 Outline and pins
==================

The outline was fixed at RTL freeze from the real cell area, at 3,624 by
1,047.2 um with the core at 10.12 um (x) and 10.88 um (y) inside the die. Pins lie on
three edges, as summarized below.

=====================  ===================================================================
Edge                   Ports
=====================  ===================================================================
West                   clk, rst_n, s_axis_*, scan_en, test_mode, scan_in[7:0], scan_out[7]
North, x below 680 um  hclk, hresetn, ahb_*, irq
East                   verdict_*, scan_out[6:0]
South                  None
=====================  ===================================================================

The abstract LEF blocks met1 to met4 over the whole block, and the power grid
uses met4 and met5. The AHB group stays below x = 680 um because the north
session macros, from x = 700 um, block those layers up to the north edge.

4 Supplies
==========

The supply pins are the block's met5 straps, one set for power and one for
ground, running east-west along the strip. The chip grid connects to them at
1.8 V, and the SRAM macros are supplied from the same straps. The net names
are given in the LEF.

5 Clocks
========

The block has two clocks, asynchronous to each other, listed below.

=====  =================  ==========  =================  ================
Clock  Functional         Scan shift  Setup uncertainty  Hold uncertainty
=====  =================  ==========  =================  ================
clk    13.33 ns (75 MHz)  50 ns       0.4 ns             50 ps
hclk   20 ns (50 MHz)     50 ns       0.6 ns             50 ps
=====  =================  ==========  =================  ================

Every crossing between clk and hclk is handled inside the block, so the chip
needs no timed path between them. clk enters on the west edge and hclk on the
north edge within the AHB group, and each is balanced inside the block from
its pin.

6 Port budgets
==============

The block is constrained to the external delays below, in the functional
mode unless stated. They count from the mean arrival of
the clock at the port registers inside the block, so the chip must meet them
measured from the same point. The minimum delays are zero.

===================  =========  ======================  ======================
Ports                Clock      Input delay             Output delay
===================  =========  ======================  ======================
s_axis_*             clk        5.3 ns                  6.0 ns (s_axis_tready)
verdict_*            clk        5.3 ns (verdict_ready)  6.0 ns
ahb_*, hresetn       hclk       11 ns                   11 ns
irq                  hclk                               11 ns
scan_* (shift mode)  clk, hclk  10 ns                   10 ns
===================  =========  ======================  ======================

Every input is modelled as driven by sky130_fd_sc_hd__buf_4 and every output
as loaded with 20 fF.

7 Resets
========

rst_n resets the core domain and hresetn the fabric domain. Each must be held
low for at least 100 ns, and they can be released in either order.

* rst_n alone clears the stream, the verdict pipeline and the counters, and
  the session table is cleared in 256 clk cycles after release. The rule
  table keeps its contents.
* hresetn alone returns the AHB slave to idle, while the stream and verdicts
  go on.

The interface specification, section 7, gives the full effect of each. rst_n
is asserted asynchronously and synchronized inside the block. hresetn must be
released synchronously to hclk, as the AHB bus reset is, because the slave
uses it directly.

8 Scan
======

The block has full scan with eight chains, seven on clk and one on hclk. The
scan ports and their use are listed below.

===========================  ========================================================================
Port                         Use
===========================  ========================================================================
scan_en                      1 in scan shift, 0 in function, also the test enable of every clock gate
test_mode                    1 in scan, 0 in function, bypasses the rst_n synchronizer
scan_in[6:0], scan_out[6:0]  Chains 0 to 6 on clk, in on the west edge and out on the east edge
scan_in[7], scan_out[7]      Chain 7 on hclk, in and out on the west edge
===========================  ========================================================================

Both clocks shift at 20 MHz. Only the functional and shift modes are
constrained.

9 IR drop budget
================

The static IR drop inside the block is held to 3% per rail, 54 mV at 1.8 V,
computed with 5 mW per SRAM and an estimated total of about 60 mW (33 mA).
This 3% is the block's share only. The drop of the block adds to the drop of
the chip grid up to the met5 straps, so the chip budget must leave 3% for the
block.

10 Estimates
============

The SRAM macro has typical Liberty only. Block timing uses it with a 10%
derate at the slow and fast corners, so every timing figure that crosses a
macro, and the block Liberty built from it, is an estimate. The power and IR
figures rest on the 5 mW per SRAM assumption and are estimates too.
