.. ===========================================================================
.. run-3.rst: full flow at a placement density of 0.50
.. ===========================================================================

================================================
run-3: full flow at a placement density of 0.50
================================================

1 Result
========

run-3 built commit 45838c8 from placement on 8 threads, with the target
density of global placement lowered from 0.60 to 0.50. Global routing
finished with no overflow, and repair at global route brought setup from
-1.651 ns to positive at the slow corner, so the run went on to detailed
routing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            372997         84943           22.77%             0 /  0 /  0
   met2            368994         60838           16.49%             0 /  0 /  0
   met3            398248         73931           18.56%             0 /  0 /  0
   met4            250047         16786            6.71%             0 /  0 /  0
   Total          1390286        236498           17.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2132313 um
   [INFO RSZ-0094] Found 58 endpoints with setup violations.
          0* |  ... |   -1.651 |  ... | u_rule_table.u_rule_b1_lo.u_macro/csb0
         30* |  ... |    0.039 |  ... | u_issue_window.entry\[7\]\[70\]$_DFFE_PP_/SCD
   [INFO GRT-0015] Inserted 91 diodes.
   [INFO ANT-0002] Found 5 net violations.

=======================================  ==========  ==========  ===============
Figure                                   run-2       run-3       Stage
=======================================  ==========  ==========  ===============
Global route overflow                    42          0           global route
Wire length                              2.15 m      2.13 m      global route
Worst setup before repair, slow corner   n/a         -1.651 ns   global route
Worst hold slack after the tree          +0.150 ns   +0.150 ns   clock tree
Antenna nets left after repair           n/a         5           global route
=======================================  ==========  ==========  ===============

2 Diagnosis
===========

Spreading the channel logic removed the overflow in the session channel
and at the south session macros. The setup misses that global routing
revealed were on the rule macros' chip selects and address pins, which the
wire parasitics of the route lengthen across the rule cluster; repair sized
and buffered 30 gates to clear them.

3 Detailed route
================

Detailed routing took 2,601 s on 8 threads and converged to no violation in
its iterations (17,992, 8,136, 7,056, then 4 and 0). The antenna check after
it found nets that break the rule, and the antenna round with its reroute was
still running when this record was written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17992.
   [INFO DRT-0199]   Number of violations = 8136.
   [INFO DRT-0199]   Number of violations = 7056.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed 2601 s: detailed route
   [INFO ANT-0002] Found 137 net violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.

4 Antenna round and timing
==========================

The antenna round rerouted the repaired nets to 0 router violations and left
4 antenna nets, and the route stage ended after 3,326 s. The report after
repair at global route gives WNS -0.154 ns, TNS -0.324 ns and hold +0.133 ns.
Its worst clk path runs through the walk loop's bank select to the chip
select of u_rule_b1_lo (-0.102 ns), where the rule macros' clock arrives
through the full trunk.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 4 net violations.
   elapsed 3326 s: antenna round
   u_rule_table.u_rule_b1_lo.u_macro/csb0 (sky130_sram_1kbyte_1rw1r_32x256_8)
                                    -0.102   slack (VIOLATED)

5 Open
======

The ECO, fill, GDS and the sign-off run follow from 5_route.odb. 137 antenna nets after a full detailed route, and a second reroute
to repair them, repeat what trial-route-1 showed: repair at global route
leaves nets that only the routed wires reveal, and stronger repair there
(more iterations or a larger ratio margin) is the next change.
