.. ===========================================================================
.. place-1.rst: first placement of the full RTL
.. ===========================================================================

=====================================
place-1: first placement of the RTL
=====================================

1 Result
========

The first placement of the full RTL (WALKS 12, 19,220 cells) on the
floorplan of 3,624 by 1,047.2 um missed the placed target of -0.67 ns at the
slow corner in functional mode. The tool's lines were these.

.. code-block:: text

   setup, slow corner
   wns max -0.974
   tns max -1.046
   Startpoint: u_issue_window.entry[4][5]$_DFFE_PP_
   Endpoint: scan_out[6] (output port clocked by clk)
     3.904   data arrival time
    -0.974   slack (VIOLATED)
   u_rule_table.u_rule_b1_hi.u_macro/addr1[1]    0.75    3.39   -2.64 (VIOLATED)

2 Diagnosis
===========

Only two endpoints failed, both scan outputs. Chain 6 ended on a flop of the
issue window in the West region, and its scan_out pin lies on the east edge,
so the last link crossed the strip through six wire buffers. Every
register-to-register path had positive slack. Separately, one tie cell drove
the tied addr1 pins of all eight macros across the strip, with a slew of
3.39 ns against the 0.75 ns limit.

3 Fix
=====

The stitching script now ends each clk chain on the flop nearest its
scan_out pin, and placement runs repair_tie_fanout so that every constant pin
gets its own tie cell at the load. The next run is place-2.
