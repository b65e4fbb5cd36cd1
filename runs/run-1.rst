.. ===========================================================================
.. run-1.rst: first full flow from a clean build
.. ===========================================================================

==================================================
run-1: first full flow from a clean build
==================================================

1 Result
========

run-1 built commit 2470887 from synthesis on 8 threads. Placement and the
clock tree met timing, and global routing stopped on a pin outside the die.

.. code-block:: text

   [INFO PPL-0070] Pin s_axis_tuser[8] placed at (0.70um, 1047.54um) instead
                   of (0.00um, 1047.81um).
   [WARNING GRT-0036] Pin s_axis_tuser[8] is outside die area.
   [ERROR GRT-0209] Pin s_axis_tuser[8] is completely outside the die area
                    and cannot bet routed.

=====================================  ==========  ==========
Figure                                 Placement   Clock tree
=====================================  ==========  ==========
Worst clk setup slack, slow corner     +0.843 ns   +0.304 ns
Total negative slack                   0           0
Worst hold slack                       +0.076 ns   +0.150 ns
clk skew, slow corner                  n/a         0.747 ns
Port registers off the mean, slow      n/a         0.318 ns
=====================================  ==========  ==========

2 Diagnosis
===========

The west pin row of the stream ports still ended at y = 1,075 um, a figure
from the first outline, 1,095 um high. The die is now 1,047.2 um high, so
the last nine stream pins landed on or above its top edge. The floorplan
check held pins to their edges but not to the die, so CI had passed.

3 Fix
=====

The row now ends 20 um below the die top, read from the die area, and the
floorplan check has an item pins_inside, which fails on run-1's database
with nine pins and is planted in the bad-floorplan case of the CI. The tie
of the macros' clk1 pins, which run-1 also carried, was undone for the
unclocked pins that check_setup reported. The port registers lie 0.318 ns off
the mean arrival at the slow corner, above the 300 ps that sign-off allows,
which stays open for the clock tree.
