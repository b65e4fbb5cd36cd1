.. ===========================================================================
.. run-15.rst: first clean-checkout run with spare cells, stopped at global route
.. ===========================================================================

=====================================================================
run-15: make signoff of bbf8ca5, stopped by overflow at global route
=====================================================================

1 What was run
==============

A fresh clone of commit bbf8ca5 in an empty folder::

   make signoff THREADS=8 SIGNOFF_JOBS=8

It was the first run with spare-cell islands, buf_4 port buffers, the
scan_in false path in functional mode, one SRAM tap per macro column and
the tree builder's register drivers resized. Synthesis, floorplan,
placement and the clock tree completed. The first global route ended on
GRT-0116 and make stopped, 15 minutes after the start.

2 Placement and clock tree
==========================

Placement put 24 islands of 23 cells (552 cells): six at fixed places,
sixteen by register density and two added at the farthest register, which
then lay 147.9 um from its island. On the clock stage's placement estimate
at ss, clk skew was 0.357 ns at a mean of 3.343 ns (release 1.1's run-14:
0.339 and 3.418 ns) and hclk skew 0.210 ns (0.105 ns). The register clock
nets were driven by 344 clkbuf_8 and 106 clkbuf_16 (run-14: 169 and 281);
172 tree drivers were resized to clkbuf_8 and 104 kept at clkbuf_16 for
the leaf slew limit.

3 Global route
==============

The first global route ended with an overflow of 4::

   met2            491136         68149           13.88%             0 /  1 /  2
   met3            417955         67191           16.08%             1 /  0 /  2
   Total          1678886        244081           14.54%             1 /  1 /  4
   [ERROR GRT-0116] Global routing finished with congestion.

Both gcells of its report lie at the channel edge of u_sess_b1_hi
(x 1,531 to 1,580 um, y 407 to 414 um), between session_capture nets and
the nets of the macro's dout0 pin buffers. That edge was the first place to
overflow in run-11 as well. Island logic_13 stood at (1,600.5, 449.5) um,
its rows 33 to 49 um from that edge, so its fixed cells pushed the logic on
the pin buffers' nets toward the edge.

4 Fix
=====

Commit 4a8a548 keeps a band 50 um deep in front of each bank's pin edge,
across both macros and their gap, free of islands, and moves the bank
islands to 60 um from the edge. It also leaves the registers in the macro
gaps (the driver columns) out of the island placement, because the
farthest register then lay in a column where no island can stand, and it
adds islands by their positions as placed. A trial of the placement step on
release 1.1's placement gave 23 islands with the farthest register 149.0 um
from its island.

run-16, a clean checkout of 4a8a548 at 8 threads, was stopped by hand in
its clock stage. Its placement moved islands that did not fit along x
first, up to 200 um along the 1,028 um wide pin band, and left its
farthest register 180.4 um from an island, with 26 islands (598 cells).
Commit 6365b36 moves such an island to the nearest centre that fits on a
20 um grid, nearest first, and adds no second island for a register that
the last one could not reach; on run-16's placement that gives 25 islands
and 147.9 um. run-17 is the clean-checkout run of 6365b36. A diagnostic
run of 4a8a548 without the spare cells (4 threads, to global route) ran
beside them.

Not run: detailed route and everything after it.
