.. ===========================================================================
.. run-21.rst: release run of change 1.2.1 from commit ce34f84
.. ===========================================================================

=================================================================
run-21: make signoff of ce34f84, the 1.2 base and change 1.2.1
=================================================================

1 What was run
==============

A fresh clone of commit ce34f84 in an empty folder, with nothing moved or
changed while it ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8

It started at 13:11:41 UTC on 2026-12-27 and ended at 15:32:39 (141 min),
on a 15-core machine, with make's exit status 2 (the base's project
checks, section 3). Beside it ran a sign-off of trial M (runs/eco-li1-4.rst)
until 13:24 and two runs of ``.ci/run`` at 3 threads and 3 cores on other
clones; none shared a file with this clone.

Then, on the same clone::

   signoff run signoff/dpi_classifier_eco.toml --release -j 6 --out build/signoff/release

from 15:35:11; its result is in section 6.

2 Stages
========

Times are those of each stage's last file.

======================================  ===========  ======================================
Stage                                   Ended        Result
======================================  ===========  ======================================
Synthesis, floorplan, placement         13:15:30     575 spare cells in 25 islands
Clock tree                              13:18:10
Global route with its repairs           13:27:24
Detailed route, antenna rounds          14:10:16
ECO stage of the base, three attempts   14:33:14     as run-19 (md5 below)
Finish, GDS, views                      14:35:46
Base sign-off                           14:51:52     SIGNOFF PASS, 28 checks
Change: patched sources, synthesis      14:55:45
Plan (flow/eco/plan.py)                 15:02:34     6 patch points, 14 spare gates, 37 nets
ECO route, two attempts                 15:11:42     li1 step: 5 vias moved, 0 not placed
GDS, views, timing, spares              15:12:23
Change sign-off and project checks      15:32:39     SIGNOFF OPEN, mask check passed
======================================  ===========  ======================================

3 The base against run-19
=========================

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record

Its sign-off figures are run-19's to the last digit (setup +0.192436 ns,
hold +0.080587 ns, 63.9419 mW), and its databases are byte-identical to
run-19's and run-20's:

======================  ================================  =========
File                    md5                               run-19
======================  ================================  =========
1_synth.v               1a8e9890a5a132209006dada2aac6405  equal
5_route.odb             8e467d997021a78c2c310eabedff4b0b  equal
6_final.odb             40b9afe5f9dd512b9c46c0240d12e9e2  equal
======================  ================================  =========

Every project check of the base passed but the clock targets of the
routed database before the ECO stage, missed as in release 1.2; make
reported "signoff: base FAIL, eco PASS" and exited 2.

4 The change
============

.. code-block:: text

   SIGNOFF OPEN dpi_classifier_eco (not signed off): 27 passed; open:
         frozen, electrical; not applicable: lock, rebuilt, levels,
         faults, record
   power_mw=63.943 setup_slack_ns=0.193264 hold_slack_ns=0.080665

Both open items are the rows of signoff/pending: frozen's li1 item (32
changes, each an mcon via of a routed net; the 'tool:' row) and the slew
limit (missed after three attempts). lock is not applicable in a clone
with no lock folder beside it, and record wrote 17 figures to
runs/signoff.csv.

=====================================  ============  ============  ============
Figure                                 run-19 (1.2)  run-20        run-21
=====================================  ============  ============  ============
Setup at ss, func                      +0.192436     +0.19496      +0.193264
Hold at ff                             +0.080587     +0.080613     +0.080665
power_mw at tt                         63.9419       63.9436       63.9431
Spare cells' power (power groups)      0.0000        0.0012        0.0011
Spare gates used                                     15            14
Nets rerouted (frozen)                               83            55
Nets routed again (ECO report)                       39            38
Other nets changed by the router                     43            16
Slew pins, ss / tt / ff                0 / 0 / 0     15 / 3 / 0    15 / 3 / 0
Worst slew at ss                                     1.401 ns      1.444 ns
Pin vias moved for li1                               7, 1 not      5, 0 not
                                                     placed        placed
eco-mask-check (45 layers)                           li1 differs   0 differ
Parasitics                                           FAIL          PASS
=====================================  ============  ============  ============

The worst path through the change, in the flow's own extraction
(reports/eco_timing.rpt), is u_ahb_slave.op_entry[0] to
u_ahb_bridge.u_request_sync.d (hclk), setup +9.187 ns at ss; the worst
hold through it is u_ahb_bridge.xfer_words[0] to the same flop, +0.535 ns
at ff. The worst setup path of the block is the walk loop
(rule_capture[24] to u_rule_walker.read_walk[11]), +0.193 ns, which the
change does not touch.

Sign-off's other checks passed: equiv, rtl, bench, gatesim, coverage,
mutants, slack, power, ir, parasitics, drc, lvs, antenna, routing, clocks
and the rest, and frozen's base_layers, pins, outline, via4 and met5 (0
cells added, removed, resized or moved). Every project check on the
change passed: the mask check (45 layers outside mcon to met4, 0
differences), bench figures of the final netlist (18, 2, 14, 5.995), scan
shift (8 chains), scan inputs, four-state, clock targets of the final
database, interface slack, power groups, floorplan, views and pin table.

The spares used: in sess_0 two nor2_1, buf_8, a21oi_1, or2_1, two inv_2,
o21ai_1, nand3_1 and buf_2 (10); in logic_19 inv_2, nand3_1, and2_1 and
buf_2 (4); 536 of the 550 spares other than the tie cells are left.

runs/layout-run-21.png is the change's final GDS of this run
(scripts/layout_picture.py); runs/eco_spares.png as of commit 8a2b4c1
marks its used spares and rerouted nets (scripts/eco_picture.py on its
reports/eco_shapes.csv), and runs/signoff.csv as of that commit is the
one that this run's ``--record`` wrote. Both are run-22's from then on.

5 Findings
==========

* The plan is not run-20's. run-21 planned patch 5 with net5064 (14 spare
  gates, 37 nets, md5 a7c9664f...), eco-trial-3's plan, where run-20 took
  _16050_ through two inv_2 (15 gates, 38 nets, md5 4ed3dfca...). The two
  logs of flow/eco/plan.py differ first at the load repair of patch 5:
  "_16060_ from its copy net5064" against "from its copy _16050_", both at
  23.4 fF after repair. The planner lists each net's buffered and inverted
  copies from a Python set, whose order follows the interpreter's string
  hashing, which changes with each process unless PYTHONHASHSEED is set,
  and the repair keeps the first of equal options. The mending of 74b4d7b
  (no wall-clock limit) left that open. The planner of ce34f84 on
  run-21's inputs, run with PYTHONHASHSEED 1 to 5, gave run-20's plan
  (md5 4ed3dfca...) for 1, 2 and 4, and run-21's (md5 a7c9664f...) for 3
  and 5. Commit 5ff613f lists the copies in sorted order; its planner gave
  run-20's plan for each of the seeds 1, 2, 3 and 5 (section 7).
* The li1 step: on this plan the route left 5 pin vias past their pins and
  the step brought all 5 back (three tie-net vias to the base's places,
  spare_logic_19_3/D along its row, the buf_8 output 5 nm into its pin),
  as on eco-trial-3 (runs/eco-li1-3.rst); no via needed a blocked cut, so
  the new attempt of ce34f84 was not used here. The second attempt was
  the router's stop at net3521 (DRT-1231), as in run-20.
* Slew: the same 15 pins at ss and 3 at tt as eco-trial-3, worst 1.444 ns
  at spare_sess_0_17/A2 (run-20's plan: 1.401 ns).
* Power: 63.943133 mW against 1.2's 63.941911 mW, 0.001222 mW more. From
  sign-off's per-instance power of both runs (power/instances.tsv): the
  spare cells draw 0.001128 mW more, and the other cells 0.000094 mW more,
  the sum of rises and falls of about 0.003 mW each over 14,842 cells
  whose activity or load moved. So the change is 0.0001 mW over 1.2's
  figure plus the spare cells' own power. Among the largest rises are the
  drivers of nets that now also feed used spares: place5065 (net5064)
  +0.00049 mW, place4853 (net4852) +0.00027, place7030 (net7029) +0.00014
  and place5552 (net5551) +0.00013, 0.00103 mW together; counted as the
  spares' draw, the target is met. The largest falls are _29762_
  (o41ai_4) -0.00041 mW and load_slew9729 (buf_2) -0.00026 mW.

6 Release bars
==============

``signoff run signoff/dpi_classifier_eco.toml --release -j 6 --out
build/signoff/release`` on the same clone, 15:35:11 to 15:54:29:

.. code-block:: text

   SIGNOFF FAIL dpi_classifier_eco (not signed off): 28 passed; failed:
         frozen, electrical; not applicable: lock, rebuilt, levels, faults

The release bars admit no open row, so the two rows of signoff/pending
failed: frozen's li1 item (32 mcon vias) and the slew limit (15 / 3
pins). Every other check passed, and record compared its 19 figures with
the runs/signoff.csv that the make run had written.

7 After the run: the planner's order
====================================

flow/eco/plan.py run alone on run-21's inputs (its 6_final.v, 1_synth.v,
patched synthesis, positions and spare list), one process each, with
PYTHONHASHSEED set:

===================  ===========================  ===========================
PYTHONHASHSEED       ce34f84's planner            5ff613f's planner (sorted)
===================  ===========================  ===========================
1                    4ed3dfca (15 gates, run-20)  4ed3dfca
2                    4ed3dfca                     4ed3dfca
3                    a7c9664f (14 gates, run-21)  4ed3dfca
4                    4ed3dfca                     not run
5                    a7c9664f                     4ed3dfca
===================  ===========================  ===========================

Each entry is the md5 of eco_plan.tcl. The logs of seeds 3 and 5 with
ce34f84's planner differ from those of 1, 2 and 4 first at the load
repair of patch 5, as run-21's does from run-20's.
