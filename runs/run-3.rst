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

5 ECO, finish and sign-off
=========================

The ECO stage stopped twice in its detailed route on diagonal wires that
the router read back (DRT-1010 on 31 nets, all with extended path ends at
pin edges), and a third attempt, with those nets' wires removed, ran to
260,707 router violations and was stopped. The cause was found later: the
stage extracted parasitics in the same session, and extract_parasitics
rewrites the wires it reads. The finish was then made with the ECO's repair
switched off (ECO_REPAIR=0, commit bff7aa1's parent), so the final database
is the routed one, with fill, and its GDS was written.

.. code-block:: text

   before: setup -1.161 ns, hold -0.039 ns, 823 slew and 9 capacitance pins
   PASS  unrouted_nets  0
   FAIL  antenna_nets   4
   PASS  grid_VDD       0
   PASS  grid_VSS       0
   wrote build/dpi_classifier/6_final.gds, 321 cells, 0 errors

signoff run (full, 11 cores, 1,470 s) on that database:

.. code-block:: text

   ERROR rtl, structure, crossings, equiv, power, ir: yosys stopped on the
         final netlist: cell clk_tap_context_registers has the name of a net
   FAIL  antenna     4 nets (net8508 on met4 at an SRAM addr0, ratio 7091 of 6112)
   FAIL  parasitics  13 nets with partial parasitics (the same 22 names)
   FAIL  electrical  slew: 823 pins over 0.75 ns at ss, worst 1.697 ns;
                     capacitance: 9 SRAM dout0 pins over 27.56 fF
   OPEN  slack       setup/func/ss -1.161 ns, compare_node[8] to
                     u_rule_b0_hi addr0, 26 of 7,777 endpoints; hold passes
   OPEN  clocks      port registers 0.810 ns from the mean at ss (limit 0.5);
                     typical clock-pin slew 187 ps at ahb_hrdata[30] (12 pins)
   FAIL  routing     559 met3 minimum-area markers
   OPEN  drc         m3.6 (min. met3 area) 559; no other rule
   PASS  lvs         (the pending row for lvs has nothing to hold)
   PASS  lock, design, size, grid, macros, placement, bench, coverage,
         corners, constrained, exceptions, sdc, mutants, goals
   SIGNOFF FAIL

6 Diagnosis
===========

* The clock tree script gave its new nets the names of their buffers; a
  netlist may not. Every check that reads the final netlist stopped there.
* The 559 met3 markers are the router's patches, dropped by the extraction
  that ran in the ECO session before the database was written.
* The SRAM clock pins shared the register taps but sat fewer levels down:
  at ss their mean arrival was 1.542 ns against 2.327 ns for the registers,
  which cost the walk loop 0.8 ns of its 1.161 ns miss.
* The taps were matched on the placement estimate, which put the latency at
  3.6 ns against 2.3 ns routed and overstated the eastern taps most; routed,
  the western registers, which got five delay stages, came 0.48 ns after the
  session cluster, and the port registers 0.81 ns from the mean.
* The delay matching keyed the timer's escaped pin names against database
  names, so registers with brackets in their names were not counted, and the
  rule tap was never matched.
* Repair at global route met the slew and capacitance limits on its own
  estimate, but 823 pins broke the slew limit on extracted wires.

7 Open
======

All of the above went into run-4 (commit bff7aa1 and its successors).
