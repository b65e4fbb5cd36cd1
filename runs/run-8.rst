.. ===========================================================================
.. run-8.rst: clean-checkout run of commit 206750b
.. ===========================================================================

=========================================================
run-8: one make signoff from a clean checkout of 206750b
=========================================================

1 What was run
==============

A fresh clone of commit 206750b (the flow of run-7's final ECO, fe81599,
with documents after it) in an empty folder, with one command::

   make signoff THREADS=10 SIGNOFF_JOBS=10

Every OpenROAD stage ran on 10 threads. Nothing was restarted or reused.
A second clean checkout (run-9, commit a1cddc0) ran beside it from the
clock-tree stage on, so both shared the machine's 15 cores.

2 Stages and times
==================

======================================  ============  =============================
Stage                                   Elapsed       Result
======================================  ============  =============================
Setup, synthesis, floorplan, placement  5.3 min
Clock tree                              164 s
Global route with its repairs           2,308 s       0 overflow before the repairs
Detailed route, antenna rounds          3,085 s       0 violations, 0 antenna nets
ECO stage (two rounds)                  1,357 s       round 2 stands
Finish, GDS, views                      about 7 min
signoff run (10 jobs)                   about 37 min  SIGNOFF PASS
Own checks                              about 4 min   clock targets FAIL
Whole make signoff                      168.6 min     exit 2
======================================  ============  =============================

3 Repeatability
===============

The placement, clock-tree and detailed-route databases are byte-identical
(md5) to run-7's, although run-7 ran its clock tree and global route on 8
threads and its detailed route on 14. The global-route database differs in
its bytes; the detailed route made from it does not. The ECO stage gave
run-7's figures exactly (before: setup -0.220 ns, hold +0.032 ns, 17 slew
pins, 1 capacitance miss; round 1: -0.009 / +0.097 ns, none; round 2:
+0.119 / +0.097 ns, none). run-9's clone of a1cddc0 wrote byte-identical
synthesis, placement, clock-tree and detailed-route databases to this run's.

4 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record
   setup_slack_ns=0.11634 hold_slack_ns=0.097209 power_mw=88.013

``signoff run signoff/dpi_classifier.toml --release -j 5`` on the same
clone afterwards (28 min 53 s):

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 30 passed; not applicable: frozen, rebuilt,
         levels, faults

Own checks in ``make signoff``: bench figures of the final netlist PASS
(18 / 2 / 14 / 5.995, equal on 4 starts and the RTL), scan shift PASS,
four-state PASS, floorplan checks pass, view check PASS, pin table current,
clock targets FAIL on clk skew (0.842 / 0.484 / 0.279 ns at ss / tt / ff,
targets 0.45 / 0.28 / 0.20 ns), so ``make signoff`` exited 2.

5 What the next run changes
===========================

The clk skew misses because the taps are matched on the placement estimate
(run-7.rst, section 6). run-9 matches them again on extracted parasitics in
the ECO stage (block plan, section 7.5).
