.. ===========================================================================
.. run-20.rst: release run of change 1.2.1 from commit 9c653fb
.. ===========================================================================

=================================================================
run-20: make signoff of 9c653fb, the 1.2 base and change 1.2.1
=================================================================

1 What was run
==============

A fresh clone of commit 9c653fb in an empty folder, with nothing moved or
changed while it ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8

It started at 08:58:37 UTC on 2026-12-27 and ended at 11:52:21 (174 min),
on a 15-core machine. Up to 10:26 a second ``make eco-signoff`` (niced,
8 threads, eco-trial-3's plan on run-19's build in the project folder)
ran beside it, and some sign-off runs of trials at 4 to 6 jobs; none
shared a file with this clone. An earlier clean run of commit 071eea4,
started at 08:02, was stopped at 09:23 in its detailed route in favour of
this one, whose ECO stage keeps li1 as built; it gave no result.

``signoff run signoff/dpi_classifier_eco.toml --release`` was not run on
this clone, since the change's sign-off had already failed (section 4);
the release bars would have failed on that check and on the two pending
rows.

2 Stages
========

======================================  ===========  ======================================
Stage                                   Ended        Result
======================================  ===========  ======================================
Synthesis, floorplan, placement         09:02:03     575 spare cells in 25 islands
Clock tree                              09:04:57
Global route with its repairs           09:18:29
Detailed route, antenna rounds          10:02:41
ECO stage of the base, two attempts     10:31:37     round 3 of the second attempt stands
Finish, GDS, views                      10:36:22
Base sign-off and project checks        about 11:03  SIGNOFF PASS, 28 checks
Change: patched sources, synthesis      11:03:31
Plan (flow/eco/plan.py)                 11:13:02     6 patch points, 15 spare gates, 38 nets
ECO route, two attempts                 11:22:07     li1 step: 7 vias moved, 1 not placed
GDS, views, timing, spares              11:26:04
Change sign-off and project checks      11:52:21     SIGNOFF FAIL (parasitics)
======================================  ===========  ======================================

3 The base against run-19
=========================

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record

Its sign-off figures are run-19's to the last digit (setup +0.19244 ns,
hold +0.080587 ns, 63.942 mW), and its databases are byte-identical to
run-19's:

======================  ================================  =========
File                    md5                               run-19
======================  ================================  =========
1_synth.v               1a8e9890a5a132209006dada2aac6405  equal
5_route.odb             8e467d997021a78c2c310eabedff4b0b  equal
6_final.odb             40b9afe5f9dd512b9c46c0240d12e9e2  equal
======================  ================================  =========

Every project check of the base passed but the clock targets of the
routed database before the ECO stage, missed as in release 1.2 (clk skew
0.746 / 0.438 / 0.276 ns at ss / tt / ff).

4 The change
============

.. code-block:: text

   SIGNOFF FAIL dpi_classifier_eco (not signed off): 26 passed;
         failed: parasitics; open: frozen, electrical; not applicable:
         lock, rebuilt, levels, faults, record
   power_mw=63.944 setup_slack_ns=0.19496 hold_slack_ns=0.080613

=====================================  ============  ============  ============
Figure                                 run-19 (1.2)  eco-trial-3   run-20
=====================================  ============  ============  ============
Setup at ss, func                      +0.19244      +0.19326      +0.19496
Hold at ff                             +0.080587     +0.080665     +0.080613
power_mw at tt                         63.9419       63.9431       63.9436
Spare cells' power (power groups)      0.0000        0.0011        0.0012
Spare gates used                                     14            15
Nets rerouted (frozen)                               55            83
Other nets changed by the router                     16            43
Slew pins, ss / tt / ff                0 / 0 / 0     15 / 3 / 0    15 / 3 / 0
Worst slew at ss                                     1.444 ns      1.401 ns
Pin vias moved for li1                               none          7, 1 not
                                                                   placed
li1 XOR (eco-mask-check)                             8 pads        1 pad,
                                                                   0.0145 um2
=====================================  ============  ============  ============

Sign-off's other checks passed: equiv, rtl, bench, gatesim, coverage,
mutants, slack, power, ir, drc, lvs, antenna, routing, clocks and the
rest, and frozen's base_layers, pins, outline, via4 and met5 (0 cells
added, removed, resized or moved). frozen's li1 item counted 42 mcon vias.
The project's checks on the change passed but the mask check: bench
figures of the final netlist (18, 2, 14, 5.995), scan shift (8 chains),
scan inputs, four-state, clock targets of the final database, interface
slack, power groups, floorplan, views and pin table. The worst path
through the change, in the flow's own extraction, is u_ahb_slave.op_entry[0]
to u_ahb_bridge.u_request_sync.d (hclk): setup +8.878 ns at ss, hold
+0.532 ns at ff.

5 Findings
==========

* The plan differs from eco-trial-3's on the same inputs: patch 5 takes
  _16050_ through two inv_2 where eco-trial-3 read net5064, so the change
  uses 15 spare gates (5 in logic_19). The planner's search stopped on a
  wall-clock limit of 2 s, so its result depended on the machine's load.
  The limit is taken out after this run (the search is bounded by its
  counts); the planner without it gives this run's plan (md5 equal).
* Parasitics: the li1 pad step joined the moved via of spare_sess_0_1/SCD
  to the tie net by a met1 patch alone, which extraction does not join, so
  spare_sess_0_tie_lo_net had partial parasitics at all three corners.
  After this run a met1 run inside the patch joins them (runs/eco-li1-3.rst,
  section 4).
* One new via, of net7029 on _25674_/A1, stood 85 nm past its pin, beyond
  the step's 60 nm; the mask check failed on its pad, 0.0145 um2 of li1 at (1139.565,
  627.045) to (1139.650, 627.215) um. Trial L (section 6) took the step
  up to 170 nm, and the moved via's met1 then broke met1 spacing to
  net5312, so the step stays at 60 nm.

6 After the run: trial L
========================

After run-20, the planner without its wall-clock limit and the li1 pad
step with the met1 run and steps up to 170 nm ran on run-19's build in
the project folder: flow/eco/apply.tcl at 8 threads with the planner's
plan (run-20's, same md5) and run-20's retry list, then the GDS, the mask
check and ``signoff run signoff/dpi_classifier_eco.toml`` without
--record.

* The route equals run-20's (39 nets routed again, 43 other nets moved),
  and the step moved 8 vias and left none: the mask check passed, 45
  layers with 0 differences.
* Sign-off: parasitics passed; routing failed on one met1 spacing,
  net5312 and net7029 at (1139.915, 627.130) um, where the 90 nm step of
  net7029's via on _25674_/A1 brought its met1 next to net5312; drc failed m1.2 at the same place; every other check passed but
  frozen (li1, 42 mcon vias) and electrical (15 / 3 slew pins) open.

The step was therefore set back to 60 nm. With it, this route keeps that
one li1 pad past its pin, as in run-20; the connection needs a route that
ends inside the pin.
