.. ===========================================================================
.. run-2.rst: full flow with the pins inside the die
.. ===========================================================================

==============================================
run-2: full flow with the pins inside the die
==============================================

1 Result
========

run-2 built commit 757905f from the floorplan on 8 threads. Placement and
the clock tree met timing, and global routing ended with overflow, so the
stage stopped before detailed routing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            372830         84202           22.58%             1 /  0 /  1
   met2            368994         62769           17.01%             0 /  1 /  2
   met3            398248         71785           18.03%             2 /  0 / 34
   met4            250047         21843            8.74%             0 /  1 /  5
   Total          1390119        240599           17.31%             3 /  2 / 42
   [ERROR GRT-0116] Global routing finished with congestion.

===========================================  ==========  ==========
Figure                                       Placement   Clock tree
===========================================  ==========  ==========
Worst clk setup slack, slow corner           +1.188 ns   +0.984 ns
Total negative slack                         0           0
Worst hold slack                             +0.100 ns   +0.150 ns
clk skew, slow corner                        n/a         0.655 ns
Port registers off the mean, slow corner     n/a         0.225 ns
Worst register clock-pin slew, typical       n/a         0.197 ns
Worst clock-pin slew, typical (SRAM clk1)    n/a         0.460 ns
===========================================  ==========  ==========

2 Diagnosis
===========

The overflow is local while the layers are less than a quarter used. The
congestion report puts the horizontal overflow in the session channel at
x = 890 to 897 um, y = 420 to 600 um, where the placer had packed the
session tracker, the issue window and the walk contexts, and the vertical
overflow at the top edge of the south session macros (y = 407 to 414 um),
where their read data leaves the pins. Placement used a target density of
0.60.

3 Fix
=====

The target density of global placement is 0.50 in run-3, to spread the
channel logic over the free West and context regions. Region guides by
module are the further step if that is not enough.
