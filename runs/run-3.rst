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

3 Open
======

Detailed routing, the antenna round after it, the ECO, fill, GDS and the
sign-off run follow from this database.
