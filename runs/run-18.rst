.. ===========================================================================
.. run-18.rst: make signoff for release 1.2
.. ===========================================================================

========================================================
run-18: make signoff of f8df282 and 2c87a34 (release 1.2)
========================================================

1 What was run
==============

A fresh clone of commit f8df282 in an empty folder::

   make signoff THREADS=8 SIGNOFF_JOBS=8

Once trial-eco-17 had shown the ECO stage's hold and the scan-input check
to fail (runs/run-17.rst), the clone was moved to commit 2c87a34 while this
run was in its detailed route. 2c87a34 changes the ECO stage's rule for
keeping a round, the scan-input check and run records, none of them an
input of the stages before the ECO stage, so make ran those stages on the
inputs of either commit. The synthesis netlist and the placement,
clock-tree and routed databases are byte-identical to run-17's (md5); the
global-route database differs in its bytes, and that stage's log matches
run-17's line for line but for run times. Then,
in the same clone::

   signoff run signoff/dpi_classifier.toml --release -j 8 --out build/signoff/release

Every OpenROAD stage ran on 8 threads. make signoff took 184.9 minutes and
ended with exit 2, because the clock targets of the routed database before
the ECO stage were missed; every other project check passed.

2 Stages
========

The stage times are below.

======================================  ============  ====================================
Stage                                   Elapsed       Result
======================================  ============  ====================================
Synthesis, floorplan, placement         about 8 min   25 spare islands, 575 cells
Clock tree                              about 4 min   170 drivers resized, 106 kept
Global route with its repairs           1,174 s       0 overflow, 1,103 diodes
Detailed route, antenna rounds          4,239 s       0 violations; antenna nets 65, 16, 3, 2
ECO stage, two attempts                 about 37 min  round 3 of the second attempt stands
Finish, views, sign-off, own checks     about 40 min  SIGNOFF PASS, 29 checks
======================================  ============  ====================================

3 ECO stage
===========

The first attempt stopped on DRT-1231 at ahb_hrdata[19]/RESET_B; the
second rerouted the 24 cells of that reset net and routed clean. From its
report (own extraction):

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before       -0.122      0.005     45      1      0.746
   round 1       0.266     -0.050      0      0      0.628
   round 2       0.192      0.044      0      0      0.421
   round 3       0.192      0.081      0      0      0.422
   round 3 stands

Rounds 1 and 2 put 4 branch and 27 tap stages in the clk tree; round 3
repaired hold only.

4 Sign-off and own checks
=========================

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

================================  ==============  ==============
Figure                            run-14 (1.1)    run-18
================================  ==============  ==============
Setup, ss, func                   +0.111 ns       +0.192 ns
Setup, ss, shift                  +4.721 ns       +3.822 ns
Hold, ff                          +0.085 ns       +0.081 ns
power_mw, tt                      63.82 mW        63.94 mW
Clock-net drivers                 4.85 mW (611)   4.96 mW (638)
clk skew, ss / tt / ff            0.265 / 0.163   0.422 / 0.266
                                  / 0.112 ns      / 0.162 ns
clk mean insertion, ss / tt / ff  3.593 / 2.018   3.966 / 2.212
                                  / 1.331 ns      / 1.456 ns
hclk skew, ss / tt / ff           0.109 / 0.066   0.245 / 0.142
                                  / 0.047 ns      / 0.087 ns
Register clock slew, tt           114.09 ps       122.38 ps
Port registers from mean          0.088 ns        0.223 ns
IR drop                           0.170%          0.170%
Placed cells                      28,689          29,363 (575 spares)
================================  ==============  ==============

The worst setup path is in the walk loop (rule_capture[24] to
u_rule_walker.read_walk[11], +0.192 ns at ss); the worst hold paths are
+0.081 ns at ff. The bench figures of the final netlist equal the RTL's
(18, 2, 14, 5.995), the scan shift, scan-input, four-state, floorplan, view,
pin-table and spare-list checks pass, and the clock targets of the final
database are met. The clock targets of the routed database before the ECO
stage are missed at clk skew (0.746 / 0.438 / 0.276 ns against 0.45 / 0.28
/ 0.20), for the cause in runs/run-17.rst, section 3.

5 Release run
=============

``signoff run signoff/dpi_classifier.toml --release -j 8`` on the same
clone, after make signoff, took 28 min 18 s::

   SIGNOFF PASS dpi_classifier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns=0.19244 hold_slack_ns=0.080587 power_mw=63.942

The record check compared 19 figures with runs/signoff.csv as written by
make signoff and passed.
