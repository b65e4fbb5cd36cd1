.. ===========================================================================
.. run-11.rst: clean-checkout run of commit ea2e556, gated RTL
.. ===========================================================================

====================================================================
run-11: one make signoff from a clean checkout of ea2e556 (gated RTL)
====================================================================

1 What changed from run-10
==========================

* RTL: the issue window's entries and issue register, the verdict unit's
  completion entries, skid register and counters, and the AHB bridge's
  access and read-data registers are behind clock gates with scan_en as
  test enable. 3,021 of 4,220 flops are gated in the synthesized netlist
  (1,614 in run-10), behind 46 gates, and the netlist has 20,913 cells
  (21,689). The bench passes with its figures unchanged.
* Clock stage: tree buffers that are the one load of another buffer are
  merged into their driver, and the branches below each tap and below the
  hclk root are matched by delay stages before the taps.

The ECO stage is run-10's: it still judges hold in the flow's own view.

2 What was run
==============

A fresh clone of commit ea2e556 in an empty folder::

   make signoff THREADS=8 SIGNOFF_JOBS=8

Every OpenROAD stage ran on 8 threads, beside run-10's later stages. The
run stopped after 1,987 s (exit 2).

3 Clock tree
============

The clock stage merged 7 one-load buffers and put 17 clk and 1 hclk branch
stages in (passes of 9, 4, 3 and 1). The first form of the gated RTL (52
gates, with the walk lanes' and the AHB slave's) without those two steps
had 1.376 ns of clk skew at ss on the estimate (trial of the clock stage, 4
threads). run-11's clock stage gave (placement estimate, ss / tt / ff):

=====  ======================  ======================
Clock  Skew, ns                Mean insertion, ns
=====  ======================  ======================
clk    0.339 / 0.197 / 0.145   3.418 / 1.956 / 1.342
hclk   0.105 / 0.061 / 0.046   2.110 / 1.233 / 0.855
=====  ======================  ======================

A first form that left the walk lanes' and the AHB slave's registers gated
put those branches 0.4 ns after the rest, and matching the others to them
raised the mean clk insertion to 4.007 ns at ss and the hclk one to 2.55 ns
(targets 4.00 and 2.60 ns for the routed tree), so those groups went back
on the free clock (commit d52eed9).

4 Where it stopped
==================

The global route had no overflow (met1 at 21% of its resource). Its repair
found 348 setup endpoints and added 1,114 buffers. Antenna repair then
found 609 violations, put in 262 jumpers, found 369 and put in 1,637 diodes,
and the incremental route of their nets stopped::

   [INFO GRT-0015] Inserted 1637 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: 5_route.tcl, 73 GRT-0232

run-10 at the same step put in 1,420 diodes and went on. The first antenna
repair of the stage was the only one without -allow_congestion, although
the stage's own notes record that the detailed route clears the overflow
that a later antenna round leaves (run-7).

A trial of the global-route stage from run-11's clock-tree database (7
threads) with -allow_congestion on that first repair (commit dede60c)
repeated the run to the same 1,637 diodes, went on to 2,388 diodes in five
iterations, and then stopped on GRT-0232 in the incremental route that ends
the repair after the antenna diodes, although that route allows congestion
too. A second trial with a ratio margin of 10 in place of 30 on that
first repair found 397 violations in place of 609 and put in 1,152 diodes
in all, leaving 2 violations, and stopped on GRT-0232 at the same
incremental route. So the diodes alone are not the cause either.

The first global route already had three gcells of vertical overflow, all
at the channel edge of u_sess_b1_hi (y 407 to 414 um, x 1,477 to 1,573 um),
where its dout0 buffers and the session_capture nets meet. run-10 had five
such gcells, in other places. The incremental routes after the antenna
diodes and the repairs that follow them push that spot past what the
router accepts. Relief there (a blockage or a lower density beside the
session macros' pin edges) has not been tried.

A third trial kept the margin of 10 and left out the repair after the
antenna diodes (ROUTE_ANTENNA_REPAIR=0, which leaves that repair to the ECO
stage). The stage then ended in 1,337 s with its database: 1,152 diodes,
setup met with the stage's margin and hold +0.152 ns on the global-route
estimate, and 45 pins over the slew limit, among them session_capture[105]
and [107] at the same channel edge. Its detailed route (8 threads) from
that database came to 0 violations in 2,237 s (20,427 after the first
iteration), and the first antenna check found 59 nets (run-10: 56). The
antenna rounds, the ECO stage and sign-off had not run when this record
was written, so the margin of 10 and the repair left to the ECO stage are
not committed.

5 Not run
=========

Detailed route, the ECO stage, sign-off and the project's checks did not
run, so this run gives no routed timing, power or clock figure.
