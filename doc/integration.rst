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
3.5:1 strip of 3,624 by 1,047.2 um on sky130hd, with eight SRAM macros, a
core clock of 75 MHz and an AHB-Lite fabric clock of 50 MHz. Its function,
ports and registers are given in the interface specification, and its
floorplan and clocking in the block specification.

2 Hand-off views
================

The views are written by ``make handoff`` from the final routed database into
build/dpi_classifier/views/, and they are checked against each other before
they are handed off (section 2.1). They are listed below.

============  =====================================================================  ================================================
View          Content                                                                Variants
============  =====================================================================  ================================================
GDS           Full layout, SRAM macros included                                      One
Abstract LEF  Outline, signal pins, met5 supply pins, blockage on li1 to met4        One
Netlist       Gate-level Verilog with supply pins, as compared by LVS                One
Liberty       Timing model at the ports, supplies as pg_pins                         ss 100 C 1.60 V, tt 25 C 1.80 V, ff -40 C 1.95 V
SPEF          Extracted parasitics of the routed block                               One per corner
SDC           Block constraints, standalone                                          One per mode (func, shift)
Spare list    Spare cells with master, island and place (section 12)                 One
============  =====================================================================  ================================================

The netlist leaves out the fill and tap cells, which have no signal pin. The
Liberty is written in functional mode from the extracted parasitics, with no
driving cell at the inputs, and carries no on-chip-variation derate, so the
chip applies its own derate to the block's arcs. In run-5 the clock-to-output
of verdict_data[18] is 7.508 ns in the slow model and 7.897 ns in the block's
own derated timing.

2.1 View checks
---------------

The view check compares the port lists of the LEF, the GDS labels, the
netlist and the three Liberty files, bit by bit, with their directions and
supplies. It checks each pin against its edge and layer, the blockages of
the abstract, and the Liberty port timing against the SDC budgets of
section 6 within 20 ps. It passes on the views of release 1.2 (run-18,
commit 2c87a34), release 1.1 (run-14, commit 2c74cd6) and release 1.0
(run-9, commit a1cddc0), written by make signoff from the final database. The views
of run-5 as first written failed it on the supply pins of the Liberty, on a blockage that left
the lowest 0.835 um of the outline open and covered met5, and on a false path
to the scan outputs in the shift SDC.

3 Outline and pins
==================

3.1 Outline
-----------

The outline is 3,624 by 1,047.2 um with its origin at the lower-left corner,
and the core lies 10.12 um (x) and 10.88 um (y) inside the die. The outline
was fixed at RTL freeze, as the block specification, section 7.1, derives.
Pins lie on three edges, as summarized below.

=====================  ===================================================================
Edge                   Ports
=====================  ===================================================================
West                   clk, rst_n, s_axis_*, scan_en, test_mode, scan_in[7:0], scan_out[7]
North, x below 680 um  hclk, hresetn, ahb_*, irq
East                   verdict_*, scan_out[6:0]
South                  None
=====================  ===================================================================

The AHB group stays below x = 680 um because the north session macros, from
x = 700 um, block met1 to met4 up to the north edge.

.. include:: pin_table.rst

4 Power supply
==============

The supply pins are the met5 straps VDD (power) and VSS (ground) of
section 3.6, 6.40 um wide at a 27.20 um pitch, alternating from the south
core edge and running the full width of the die. The SRAM macros' vccd1 and
vssd1 pins are connected to the same nets inside the block, so the chip
connects VDD and VSS alone.

The chip's grid must connect to every strap at both the west edge (x = 0)
and the east edge (x = 3,624 um), with met5 at least as wide as the strap,
abutting it at the strap's y position. Met5 is the top layer and the block
uses it over its whole area, so the straps cannot be reached anywhere else.

The specification allows 3% of static drop per rail, shared between the
chip's grid and the block because their drops add. The block takes 1% and
the chip 2% (block specification, section 7.4). The chip's grid must hold
its own drop, from the supply to the strap ends, to 2% per rail (32.0 mV at
1.60 V, 36.0 mV at 1.80 V, 39.0 mV at 1.95 V) while the block draws about
54 mA (the grid's sizing estimate; release 1.2 drew 63.94 mW at tt on the
workload run, 35.5 mA at 1.80 V, in run-18), of which at least 60% can come
through the west edge. The block's
own drop with both edges fed is given in section 11. If the chip feeds only
one edge, or only some of the straps, the block's drop is no longer held to
1%.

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

Inside the block, clk runs east along the channel on a buffered trunk with
a repeater in each region, and each repeater feeds taps for the region's
registers, its clock gates and each column of its SRAMs (block
specification, section 7.5). 3,021 of the 4,220 registers are behind 46 clock gates, whose test
enable is scan_en. The leaves are clkbuf_8 and clkbuf_16 buffers; the
SRAMs' port 1 clock is held low. The macros' clock pins arrive up to
0.53 ns after the registers' mean at ss, on purpose for the rule macros
(0.40 ns) and as routed for the session macros.

The insertion delay from each clock pin to the block's registers is given
below for chip clock balancing. The figures are run-18's (release 1.2,
commit 2c87a34), from the clock report of the final database with
extracted parasitics.

=====  ======  ===========  ============  ============
Clock  Corner  Minimum, ns  Mean, ns      Maximum, ns
=====  ======  ===========  ============  ============
clk    ss      3.791        3.966         4.213
clk    tt      2.103        2.212         2.368
clk    ff      1.391        1.456         1.553
hclk   ss      1.866        2.015         2.111
hclk   tt      1.068        1.155         1.209
hclk   ff      0.695        0.752         0.782
=====  ======  ===========  ============  ============

Release 1.0 (run-9) had a clk mean of 3.755 / 2.110 / 1.398 ns and an hclk
mean of 2.373 / 1.361 / 0.897 ns at ss / tt / ff, and release 1.1 (run-14)
3.593 / 2.018 / 1.331 ns and 2.115 / 1.205 / 0.784 ns, so a chip balanced
to an earlier release must move its clock arrival at the block's pins for
1.2.

6 Port budgets
==============

The block is constrained to the external delays below, in the functional
mode unless stated. They count from the mean clock arrival at the block's
registers (section 5), so the chip must meet them measured from the same
point. The minimum delays are zero.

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
as loaded with 20 fF. ahb_htrans[0] is not read, so it has no arc in the
Liberty.

7 Resets
========

rst_n resets the core domain and hresetn the fabric domain. Each must be held
low for at least 100 ns (7 clk and 5 hclk cycles) and can be applied alone,
and the two can be released in either order. The effects are listed below.

=======  ===========================================================================================
Reset    Behaviour
=======  ===========================================================================================
rst_n    Asserted asynchronously and released through a synchronizer on clk. The stream, verdicts
         and counters clear, and the rule table keeps its contents. After release the session table
         is cleared, and s_axis_tready and STATUS bit 0 rise within the bounds of the interface
         specification, section 7.
hresetn  Must be released synchronously to hclk, as the AHB bus reset is, because the slave uses it
         directly. The slave returns to idle at once, and the first transfer after release is
         accepted.
=======  ===========================================================================================

Until STATUS bit 0 is 1, core accesses over AHB get an ERROR response, so
firmware must wait for that bit after rst_n before it loads the rule table. In scan,
test_mode bypasses the rst_n synchronizer. The interface specification,
section 7, gives the full effect of each reset.

8 Scan
======

The block has full scan with eight chains, seven on clk and one on hclk,
and both clocks shift at 20 MHz. The chains are listed below with their
lengths from the scan check of run-18 (release 1.2), which are those of
release 1.1. The spare flops are on no chain (section 12).

=====  =====  ===========  ============  ======  =====================
Chain  Clock  Input        Output        Flops   Output edge
=====  =====  ===========  ============  ======  =====================
0      clk    scan_in[0]   scan_out[0]   571     East
1      clk    scan_in[1]   scan_out[1]   571     East
2      clk    scan_in[2]   scan_out[2]   571     East
3      clk    scan_in[3]   scan_out[3]   567     East
4      clk    scan_in[4]   scan_out[4]   568     East
5      clk    scan_in[5]   scan_out[5]   571     East
6      clk    scan_in[6]   scan_out[6]   572     East
7      hclk   scan_in[7]   scan_out[7]   229     West
=====  =====  ===========  ============  ======  =====================

scan_en is 1 in shift and 0 in function, and it is also the test enable of
every clock gate. test_mode is 1 in scan and 0 in function. Only the
functional and shift modes are constrained.

9 AHB wait states
=================

An access that crosses into the core holds ahb_hreadyout low for a bounded
number of hclk cycles, under full stream traffic, as listed below from the
interface specification, section 6.3. The fabric must tolerate these waits.

==========================================================  ======================
Access                                                      ahb_hreadyout low for
==========================================================  ======================
STATUS, or a staged low-word write                          No wait state
Register other than STATUS                                  At most 12 hclk cycles
Register behind a timed write of a staged session word      At most 32 hclk cycles
Table access needing one macro operation                    At most 20 hclk cycles
Table access that first writes a staged session word alone  At most 40 hclk cycles
Rule high-word write with no staged low word (ERROR)        Exactly 2 hclk cycles
==========================================================  ======================

The testbench asserts the table bound in every run.

9.1 Rule-table writes
---------------------

Release 1.3 behaves as release 1.2.1 when firmware writes the rule table
(interface specification, sections 6.4 and 8). A rule node must be written
as its low word and then its high word, and it reaches the walks whole when
the high-word write completes. The differences from release 1.2 are these.

* A rule low word written alone no longer reaches the walks after 16 hclk
  cycles. It stays staged until its high word is written.
* A rule high word written alone, or one whose low word was replaced by a
  low-word write to another entry, is answered ERROR and writes nothing.
* Reads, register accesses and high-word writes between the two writes of
  a pair leave the staged word in place.

Firmware must therefore write every rule node as a pair, low word first,
and must not write the low word of another entry in between. An ERROR on
a rule high-word write means that the node was not written: write the pair
again. Firmware of release 1.2 that always wrote the low and then the high
word of one node at a time runs unchanged. The session table behaves as in
release 1.2. ERROR on an access across a core reset means that its outcome
is unknown, so after STATUS bit 0 returns firmware writes the entry again
or reads it back.

10 Neighbours
=============

The abstract blocks li1 to met4 over the whole outline, so no chip wire may
cross the block below met5. Above it, met5 carries the supply straps of
section 3.6, and the chip uses met5 over the block only to connect to them.
The north neighbour must keep a routing channel clear along the north edge
from x = 23.69 to 666.31 um for the 91 met2 pins of the AHB group. East of
x = 680 um the north edge has no pin, and the south edge has none at all,
so the frame buffer can abut the south edge.

11 Estimates
============

The SRAM macro has typical Liberty only. Block timing uses it with a 10%
derate at the slow and fast corners, so every timing figure that crosses a
macro, and the block Liberty built from it, is an estimate. The power and IR
figures rest on the 5 mW per SRAM assumption and are estimates too. With
every met5 strap fed at both die edges, sign-off measured a worst static
drop of 3.06 mV (0.17%) on the worse rail (run-18, commit 2c87a34;
release 1.1: 3.06 mV on VDD and 2.86 mV on VSS; release 1.0: 3.95 and
3.85 mV), inside the block's 1% share.

12 Spare cells
==============

The block holds spare-cell islands for a later change of function made in
the metal layers alone. A metal-only change may cut and add wires and vias
on met1 to met4 and their vias (mcon to via3). It must keep every cell's
master and place, the wells, diffusion, implants, poly, licon and li1, the
fill, the pins and met5, so that only the metal and via masks are made
again. The block plan, section 7.6, gives the islands' contents and how a
spare flop joins a clock leaf and a scan chain.

The spare-cell list is a view of its own, dpi_classifier_spares.csv,
written by ``make views`` from the final database (scripts/spare_list.tcl).
It gives each spare cell's instance name, master, island, origin in um
and the count of its outputs and of their met1 landings, and ``make views``
fails if any spare cell differs from the list written at placement or any
spare output lacks its landing. Spare inputs are tied low through the
island's conb_1. From release 1.3, each output ends in an mcon via and a
met1 patch on a net of its own with no load (<instance>_<pin>_landing,
block plan, section 7.6.2), so the spares draw leakage only. They are not in
the netlist's scan chains and have no timing arcs in the block Liberty.


12.1 Masks of release 1.3
-------------------------

Release 1.3 is built again on every layer from its own sources, with the
node-pair change of release 1.2.1 in the RTL, so every mask differs from
release 1.2 and 1.2.1, and cell places, the spare islands and the spare
list are new. Outline, pins and port budgets are those of release 1.2.
A later metal-only change on release 1.3 takes its spares from the 1.3
spare list, and each spare output it uses already has its mcon via and
met1 landing.
