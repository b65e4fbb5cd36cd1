.. ===========================================================================
.. run-22.rst: release run of change 1.2.1 from commit 5ff613f
.. ===========================================================================

=================================================================
run-22: make signoff of 5ff613f, the 1.2 base and change 1.2.1
=================================================================

1 What was run
==============

A fresh clone of commit 5ff613f in an empty folder, with nothing moved or
changed while it ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8

It started at 15:37:31 UTC on 2026-12-27 and ended at 17:36:17 (119 min),
on a 15-core machine, with make's exit status 2 (the base's project
checks, section 3). Beside it ran, on other clones, the release bars of
run-21 up to 15:54, planner runs for run-21's section 7 up to about
15:56, and ``.ci/run`` at 3 threads and 3 cores (15:55 to 16:11); none
shared a file with this clone. 5ff613f differs from run-21's ce34f84 in
flow/eco/plan.py (the sorted copies) and in run records.

Then, on the same clone::

   signoff run signoff/dpi_classifier_eco.toml --release -j 12 --out build/signoff/release

from 17:36:25; its result is in section 6.

2 Stages
========

Times are those of each stage's last file.

======================================  ===========  ======================================
Stage                                   Ended        Result
======================================  ===========  ======================================
Synthesis, floorplan, placement         15:40:59     575 spare cells in 25 islands
Clock tree                              15:43:01
Global route with its repairs           15:51:24
Detailed route, antenna rounds          16:22:23
ECO stage of the base                   16:41:59     as run-19 (md5 below)
Finish, GDS, views                      16:44:39
Base sign-off                           16:59:14     SIGNOFF PASS, 28 checks
Change: patched sources, synthesis      17:03:07
Plan (flow/eco/plan.py)                 17:10:00     6 patch points, 15 spare gates, 38 nets
ECO route, three attempts               17:18:04     li1 step: 7 vias moved, 0 not placed
GDS, views, timing, spares              17:18:39
Change sign-off and project checks      17:36:17     SIGNOFF OPEN, mask check passed
======================================  ===========  ======================================

The three ECO attempts: the first stopped at RESET_B of ahb_hrdata[0]
(DRT-1231) and wrote net3521 down; the second routed, moved 7 pin vias
and could not place net7029's via on _25674_/A1, and wrote down its cut
place; the third rerouted net7029 with that place blocked, and moved the
same 7 vias with none left.

3 The base against run-19
=========================

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record

Its sign-off figures are run-19's to the last digit (setup +0.192436 ns,
hold +0.080587 ns, 63.9419 mW), and its databases are byte-identical to
run-19's, run-20's and run-21's:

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
   power_mw=63.944 setup_slack_ns=0.194957 hold_slack_ns=0.080613

The plan is run-20's (eco_plan.tcl md5 4ed3dfca5dfd8727cb32a5b165ce7b10),
and the ECO database is byte-identical to trial M's (6_final.odb md5
07b03fb3fb692f168939b0fa9d6d7136, runs/eco-li1-4.rst), which ran the ECO
stage of ce34f84 on run-19's database with the same plan.

=====================================  ============  ============  ============
Figure                                 run-19 (1.2)  run-21        run-22
=====================================  ============  ============  ============
Setup at ss, func                      +0.192436     +0.193264     +0.194957
Hold at ff                             +0.080587     +0.080665     +0.080613
power_mw at tt                         63.9419       63.9431       63.9436
Spare cells' rise in power             0             0.0011        0.0012
Spare gates used                                     14            15
Nets rerouted (frozen)                               55            83
Nets routed again (ECO report)                       38            39
Other nets changed by the router                     16            43
Slew pins, ss / tt / ff                0 / 0 / 0     15 / 3 / 0    15 / 3 / 0
Worst slew at ss                                     1.444 ns      1.401 ns
Pin vias moved for li1                               5             7, after a
                                                                   blocked cut
eco-mask-check (45 layers)                           0 differ      0 differ
frozen li1 (mcon vias counted)                       32            42
=====================================  ============  ============  ============

The worst path through the change, in the flow's own extraction
(reports/eco_timing.rpt), is u_ahb_slave.op_entry[0] to
u_ahb_bridge.u_request_sync.d (hclk), setup +8.878 ns at ss; the worst
hold through it is u_ahb_bridge.xfer_words[0] to the same flop, +0.532 ns
at ff. The worst setup path of the block is the walk loop, untouched by
the change.

Sign-off's other checks passed: equiv, rtl, bench, gatesim, coverage,
mutants, slack, power, ir, parasitics, drc, lvs, antenna, routing, clocks
and the rest, and frozen's base_layers, pins, outline, via4 and met5 (0
cells added, removed, resized or moved). Every project check on the
change passed: the mask check (0 differences), bench figures of the final
netlist (18, 2, 14, 5.995), scan shift (8 chains), scan inputs,
four-state, clock targets of the final database, interface slack, power
groups, floorplan, views and pin table.

The spares used: in sess_0 two nor2_1, buf_8, a21oi_1, or2_1, two inv_2,
o21ai_1, nand3_1 and buf_2 (10); in logic_19 two inv_2, nand3_1, and2_1
and buf_2 (5); 535 of the 550 spares other than the tie cells are left.

runs/layout-run-22.png is the change's final GDS of this run, and
runs/eco_spares.png marks its used spares and rerouted nets.
runs/signoff.csv is the one that this run's ``--record`` wrote.

5 Findings
==========

* The planner of 5ff613f gave run-20's plan, as its runs with
  PYTHONHASHSEED 1, 2, 3 and 5 did (runs/run-21.rst, section 7), and the
  ECO stage then repeated trial M exactly.
* Power: 63.943642 mW against 1.2's 63.941911 mW, 0.001731 mW more. From
  sign-off's per-instance power of the two runs: the spare cells draw
  0.001179 mW more and the other cells 0.000552 mW more, so the change is
  0.0006 mW over 1.2's figure plus the spare cells' own power (run-20
  gave 0.0005 mW with its rounded figures). Among the other cells, the
  clock buffers (names beginning clk) draw 0.00131 mW more, the largest
  clkbuf_1_0__f_hclk_tap_net +0.00050 mW and
  clkbuf_2_3__f_clk_tap_session_registers_net +0.00035 mW, on clock nets
  that the router moved or whose neighbours it moved; the drivers of three
  nets that now also feed used spares draw 0.00057 mW more (place4853
  +0.00028, place7030 +0.00016, place5552 +0.00013); the rest fell by
  0.0013 mW. run-21's plan, whose router moved 16 nets, was 0.0001 mW
  over.
* Slew: 15 pins at ss and 3 at tt, worst 1.401 ns at spare_sess_0_17/A2,
  as run-20.

6 Release bars
==============

``signoff run signoff/dpi_classifier_eco.toml --release -j 12 --out
build/signoff/release`` on the same clone, 17:36:24 to 17:48:36:

.. code-block:: text

   SIGNOFF FAIL dpi_classifier_eco (not signed off): 28 passed; failed:
         frozen, electrical; not applicable: lock, rebuilt, levels, faults

The release bars admit no open row, so the two rows of signoff/pending
failed: frozen's li1 item (42 mcon vias) and the slew limit (15 / 3
pins). Every other check passed, and record compared its 19 figures with
the runs/signoff.csv that the make run had written.
