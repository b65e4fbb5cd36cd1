.. ===========================================================================
.. place-2.rst: placement after the chain and tie fixes
.. ===========================================================================

==========================================
place-2: placement after chain and ties
==========================================

1 Result
========

With chains ending near their pins and one tie cell per constant pin, the
placed design met timing at the slow corner in functional mode, with scan
flops, clock gates, 5% OCV and uncertainty in and ideal clocks. The figures
are from the flow's placement report.

================================  ==========  ==========
Figure                            place-1     place-2
================================  ==========  ==========
Worst setup slack, slow corner    -0.974 ns   +0.330 ns
Total negative slack              -1.046 ns   0
Worst register-to-register slack  positive    +0.721 ns
Worst hold slack, fast corner     +0.100 ns   +0.099 ns
Utilization at the floorplan      46.0%       46.0%
================================  ==========  ==========

2 Paths
=======

The worst endpoint is scan_out[0], with 2.93 ns left after its 10 ns budget.
The worst register-to-register path runs from u_issue_window.entry[3][94]
to entry[6][62], through the window's session compare (a nand4 and nor4
chain), at +0.721 ns. The SRAM read path from u_rule_b1_hi dout0, launched
on the falling edge, to rule_capture[125] has +2.55 ns through nine wire
buffers. Five pins sit exactly at the 0.75 ns slew limit.

3 Note
======

98% of the cells were placed west of x = 2,000 um, because the placer
follows the netlist and not the plan's regions. This showed at detailed
routing of the trial route (trial-route-1) and is left open.
