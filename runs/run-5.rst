.. ===========================================================================
.. run-5.rst: full flow from the sources with the stitcher's fix
.. ===========================================================================

===================================================
run-5: full flow from the sources, stitching fixed
===================================================

1 What changed from run-4
=========================

run-5 was built from the sources in a second worktree, on 8 threads, at
commit 6b7c0f1 (three commits on top of e745849, merged into main as
4b5f6d8):

* the stitcher's test for a synchronizer's first stage follows single-load
  buffers and inverters, so the hclk chain no longer ends on
  u_ahb_slave.u_irq_sync.meta;
* legalization after repair at global route may move a cell 1,000 sites and
  200 rows (the first attempt stopped with DPL-0036 on one long-wire buffer);
* an ECO round whose detailed route stops is rejected like a worse one.

The new stitching changes the placement, so everything from placement on
differs from run-4.

2 Results by stage
==================

.. code-block:: text

   clock tree: setup met after repair, hold +0.150 ns (placement estimate)
   global route: 0 overflow, 2,141,401 um; antenna repair inserted 2,077, 457,
       204, 108 and 105 diodes in its five iterations, 5 nets left
   detailed route: 17603 8092 7693 1324 221 50 20 14 14 0 violations (2,211 s
       into the stage); antenna rounds then rerouted to 0 violations
   ECO, extracted at ss: before setup +0.057 ns, hold +0.088 ns, 249 slew and
       2 capacitance pins; round rejected, detailed route stopped (DRT-1231),
       routed database kept
   finish: 0 unrouted nets, 0 antenna nets, both grids pass, placement legal;
       design area 1,814,873 um2 (49%)

Clock reports of the final database. The first version of this table came
from tests/clock_report.tcl of 6d73e04, which extracted the parasitics but
never read them back, so it timed the tree without wires (clk mean 2.276 ns
at ss). The figures below are from the same database with the report of
commit 9585614, which reads its SPEF and agrees with sign-off (clk mean
3.608 ns at ss, register clock-pin slew 0.189 ns at tt):

=====================  ========  ========  ========
Figure (ns)            ss        tt        ff
=====================  ========  ========  ========
clk registers, mean    3.608     2.024     1.336
clk skew, registers    0.646     0.403     0.261
port registers, from
the mean (worst)       0.168     0.128     0.086
SRAM clock pins, mean  3.450     1.963     1.298
hclk registers, mean   2.338     1.315     0.868
hclk skew              0.619     0.338     0.213
=====================  ========  ========  ========

3 Sign-off
==========

``make signoff`` (``signoff run -j 8 --record``) on the final database, with
the pending rows of e745849, the worktree's base (1,213 s for the run):

.. code-block:: text

   PASS  crossings    8 of 8 (the hclk chain no longer ends on a first stage)
   FAIL  slack        48 of 49: the only failing item is the stale pending row;
                      setup at ss +0.051 ns, hold +0.099 ns
   FAIL  electrical   9 of 19: slew at ss 249 pins over 0.75 ns, worst 1.855 ns
                      at ANTENNA_1400/DIODE; 105 pins at tt, 32 at ff;
                      capacitance: u_rule_b0_lo dout0[11] 31.91 fF of 27.56,
                      place6786/X 355.9 fF of 353.4
   OPEN  clocks       14 of 16: clock-pin slew at tt 188.75 ps at
                      ahb_hrdata[30]/CLK, 22 of 3,708 pins over 150 ps
   FAIL  gatesim, lvs, drc: each passes but for its stale pending row
   PASS  lock design size structure equiv antenna bench grid placement
         parasitics corners macros routing coverage constrained exceptions sdc
         rtl power ir mutants goals
   figures: setup_slack_ns=0.051 hold_slack_ns=0.099 power_mw=86.73
            ir_drop_pct=0.039 (0.698 mV) port_skew_ns=0.415 clock_slew_ps=188.7
            clock_latency_ns=3.608 clock_skew_ns=0.646 wire_length_um=1.6818e+06
   SIGNOFF FAIL dpi_classifier (not signed off): 23 passed; failed: gatesim,
         drc, lvs, slack, electrical; open: clocks

After the run, signoff/pending was brought up to run-5: the slack,
crossings, drc, lvs and gatesim rows went, since nothing fails under them,
and the electrical and clocks rows give run-5's figures. A second run on the
same database with that list (``signoff run -j 7 --record``, 1,384 s for its
DRC) ended:

.. code-block:: text

   PASS  slack        48 of 48
   PASS  drc          3 of 3
   PASS  lvs          10 of 10
   PASS  gatesim      24 of 24
   SIGNOFF OPEN dpi_classifier (not signed off): 27 passed; open: clocks,
         electrical; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv holds its figures.

4 Diagnosis
===========

* Setup and the crossings now pass. Slew got worse than in run-4 (249 pins
  at ss against 119): antenna repair at global route put about 2,950 diodes
  on long nets (run-4: 2,936, which its record first gave as 217, the
  figure of its last two rounds), the worst slews are at those diodes, and the ECO
  round that could repair them stopped in its detailed route.
* The clock tree builder hangs some registers on inner tree buffers, which
  puts them up to 0.46 ns before the rest at ss and, on hclk, on a
  0.17 pF net whose slew breaks the 150 ps clock-slew limit at tt. The SRAM
  pins arrive 0.16 ns before the registers' mean at ss. (An earlier version
  of this item gave 0.37 ns, from the clock report that left the wires out.)
