.. ===========================================================================
.. run-17.rst: clean-checkout run of 6365b36 and the ECO trial on its route
.. ===========================================================================

=======================================================================
run-17: make signoff of 6365b36, and trial-eco-17 on its routed database
=======================================================================

1 What was run
==============

A fresh clone of commit 6365b36 in an empty folder::

   make signoff THREADS=8 SIGNOFF_JOBS=8

Every stage up to the detailed route completed. The ECO stage stopped its
first round twice on DRT-1231, so no round stood and the routed database
went on to finish and sign-off, which failed on setup, slew and antennas.
The run was stopped by hand in its own checks, once a sub-make had started
the ECO stage again. trial-eco-17 then ran the ECO stage of f8df282 on a
copy of run-17's databases (same thread count), followed by finish, views
and sign-off.

2 Stages
========

The stage times of run-17 are below.

======================================  ============  ====================================
Stage                                   Elapsed       Result
======================================  ============  ====================================
Synthesis, floorplan, placement         about 8 min   25 spare islands, 575 cells
Clock tree                              203 s         170 drivers resized, 106 kept
Global route with its repairs           1,038 s       0 overflow, 1,103 diodes
Detailed route, antenna rounds          3,691 s       0 violations; 65, 16, 3, 2 antenna nets
ECO stage, two attempts                 about 12 min  both stopped on DRT-1231
======================================  ============  ====================================

Placement put 25 islands (575 cells, 2.0% of the placed cells): three
moved 20 to 40 um to fit, and the farthest register lay 149.6 um from its
island as placed. The first global route had no overflow, against run-15's
4, with the pin band of 4a8a548 free of islands.

3 Clock before the ECO stage
============================

``make route`` wrote the clock reports of the routed database
(tests/clock_report.tcl, extracted, ss / tt / ff):

=====  ==========================  ==========================  ================
Clock  Skew, ns                    Mean insertion, ns          Targets (skew)
=====  ==========================  ==========================  ================
clk    0.746 / 0.438 / 0.276       3.528 / 1.981 / 1.300       0.45 / 0.28 / 0.20
hclk   0.245 / 0.142 / 0.087       2.010 / 1.152 / 0.750       0.35 / 0.22 / 0.16
=====  ==========================  ==========================  ================

clk misses its skew targets at every corner before the ECO stage (run-14:
0.437 / 0.256 / 0.166 ns). The latest registers are the context registers
behind the rule walker's context gates in the West region, up to 3.926 ns
at ss. Their tree starts at the session cluster's gate tap (x 1,197 um),
whose net runs about 365 um west to five delay stages of the clock stage's
branch match. Routed, that net gave 0.601 ns of slew at its loads at ss,
and its first stage 0.46 ns of delay, which the placement estimate had not
shown. The register clock nets were driven by 107 clkbuf_16 and 342
clkbuf_8.

4 ECO stage
===========

Both attempts of run-17 stopped in the detailed route of round 1::

   [ERROR DRT-1231] Pin ahb_hrdata\[19\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin ahb_hrdata\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The second attempt rerouted the first flop's nets and stopped at the same
pin of another flop on the same reset net. Commit f8df282 writes down every
cell on the failing pin's net and allows up to four attempts.
trial-eco-17 (f8df282, 8 threads) stopped once more at ahb_hrdata[19], and
its second attempt rerouted the 24 cells of that reset net (158 nets) and
routed clean. Its report, on the stage's own extraction:

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before       -0.122      0.005     45      1      0.746
   round 1       0.266     -0.050      0      0      0.628
   round 2       0.192      0.044      0      0      0.421
   round 3       0.192      0.081      0      0      0.422
   round 2 stands

Round 1 put 2 branch and 22 tap stages in, round 2 another 2 and 5. Round
3 repaired hold to +0.081 ns but was not kept, because its skew was 1 ps
over round 2's while both were above the stage's 0.40 ns bound. The stage
therefore ended below its own hold bound of +0.05 ns, and its rule that a
round may not raise the skew at all is the cause.

5 Sign-off of run-17's routed database
======================================

With no ECO round, sign-off failed on setup (-0.122 ns at ss,
rule_capture[28] to u_rule_walker.read_walk[7]), on 45 slew pins and one
capacitance pin at ss, and on 2 antenna nets left by the route's antenna
rounds. Every other check passed, the spare cells included (placement,
structure, equivalence, gate-level bench, LVS, DRC, power 63.72 mW).
