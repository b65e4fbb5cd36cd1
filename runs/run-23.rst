.. ===========================================================================
.. run-23.rst: first release run of 1.3, stopped at the global route
.. ===========================================================================

==================================================================
run-23: make signoff of 18e4950, stopped by GRT-0116
==================================================================

1 What was run
==============

A fresh clone of commit 18e4950 in an empty folder, with nothing moved
while it ran (21:21 to 21:29)::

   make signoff THREADS=8 SIGNOFF_JOBS=8

Synthesis, floorplan, placement and the clock stage completed. The first
global route of 5_route.tcl then stopped::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   met2            491136         70883           14.43%      0 /  1 /  1
   met4            289252         11359            3.93%      0 /  3 /  5
   Total          1679079        251782           15.00%      0 /  4 /  6
   [ERROR GRT-0116] Global routing finished with congestion.

so make stopped with exit status 2 and no sign-off check ran on a layout.
``signoff run --release`` on the same clone then failed on every layout
check, since there was none.

2 Figures before the stop
=========================

The stages up to the clock tree give these figures:

==================================  ===========================================
Figure                              run-23
==================================  ===========================================
Spare islands                       70 (10 full), 600 cells with the ties
Design cells at placement           24,103
Farthest design cell                _28152_, 181.4 um from gate_26 (bound 190)
Cells in the macro gaps             162, the farthest 284.6 um from sess_1
clk skew, clock stage, ss           0.392 ns on the placement estimate
Setup / hold after the clock stage  0 ns WNS / +0.144 ns
Global-route wire                   2,252,574 um (run-22: 2,170,753 um)
==================================  ===========================================

The 6 overflowing places lie in the gcell row at the top edge of the
south session macro u_sess_b1_hi (y 407 to 414 um, x 1,414 to 1,587 um),
on the vertical layers, with repair buffers and macro output nets among
their sources. The nearest spare island, gate_21, stands 51 um from that
edge, just outside the 50 um pin band.

3 Fix
=====

The same first global route on a copy of run-23's clock-tree database, at
4 threads, ended without overflow with up to 100 rounds (and with 200),
and also with the met2 and met4 adjustments at 0.20 and 0.05 and the stock
50 rounds. Commit 3d50936 takes the 100 rounds and keeps the adjustments.
The next release run started from that commit.
