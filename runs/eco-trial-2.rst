.. ===========================================================================
.. eco-trial-2.rst: change 1.2.1 with the per-gate spare choice
.. ===========================================================================

==========================================================
eco-trial-2: change 1.2.1 routed with the per-gate plan
==========================================================

1 Run
=====

In the project folder, on run-19's build, at commit 1f1c0ea (the planner
of eco-plan-1 in its final form, each spare gate from the island nearest
the cells it connects, and apply.tcl with the spare buf_8 for an antenna
pin)::

   make eco-timing eco-spares THREADS=8

The plan took 522 s. eco-apply stopped on DRT-1231 at
ahb_hrdata[0]/RESET_B in its first attempt, as before, and the second took
262 s. Sign-off was not run.

2 Results
=========

The plan uses the same six patch points as eco-trial-1, with patch 5's
inverter in logic_10 and patch 6's nand3_1 in sess_1 (plan 7.6.1). Its
figures against eco-trial-1 are given below, from reports/eco_route.rpt
and reports/eco_timing.rpt (the ECO's own extraction).

====================================  ============  ============
Figure                                eco-trial-1   eco-trial-2
====================================  ============  ============
Spare gates (sess_0, sess_1, other)   7, 3, 0       8, 1, 1
Nets rerouted                         33            34
Other nets changed by the router      13            22
Antenna nets                          1             0
Antenna buffers                       (none then)   0
Setup at ss, func                     +0.193 ns     +0.197 ns
Hold at ff                            +0.081 ns     +0.081 ns
Slew pins at ss                       36            45
Capacitance pins at ss                4             4
====================================  ============  ============

No net broke an antenna rule, so the antenna buffer was not exercised.
The electrical misses grew, because patch 5's inverter now runs 256 um to
its load and patch 6's gate 207 um. The spare choice still knows nothing
of the drivers' strength.
