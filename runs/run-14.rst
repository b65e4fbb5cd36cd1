.. ===========================================================================
.. run-14.rst: clean-checkout run of commit 2c74cd6, release 1.1
.. ===========================================================================

===================================================================
run-14: one make signoff from a clean checkout of 2c74cd6 (release)
===================================================================

1 What changed from run-11
==========================

* Global route (8b6ad05): the first antenna repair keeps a ratio margin of
  10 (30 before), and the slew and capacitance repair after the diodes is
  left to the ECO stage. run-11 stopped in that stage on GRT-0232.
* ECO stage (fcc5be1): the tap match takes its target from the register
  and clock-gate taps only, and an SRAM tap net over the slew limit is
  split like a leaf (runs/trial-eco-12.rst).
* signoff/pending is empty (2c74cd6).

Two clean-checkout runs before this one were stopped by hand: run-12
(8b6ad05, 8 threads) in the first round of its ECO stage, once the trial
had shown that round's 23 tap stages and the slew misses left on the
session macros' tap net; run-13 (fcc5be1, 8 threads) in its global-route
stage, because its commit still held the pending rows, under which nothing
would have failed. Neither has another record.

2 What was run
==============

A fresh clone of commit 2c74cd6 in an empty folder::

   make signoff THREADS=8 SIGNOFF_JOBS=8

then, in the same clone::

   signoff run signoff/dpi_classifier.toml --release -j 8 --out build/signoff/release

Every OpenROAD stage ran on 8 threads. Beside it ran CI on another clone
(3 cores, 4 threads), and trials of 7 threads: the sign-off of
trial-eco-12 and an ECO stage with the recovery round (section 8).
Its synthesis netlist and clock-tree database are byte-identical to
run-11's, run-12's and run-13's (run-13 had no global-route database), its global-route database to run-12's,
and its routed, ECO and final databases to those of trial-eco-12 (md5),
whose detailed route and ECO ran on 7 threads.

3 Stages and times
==================

======================================  ============  ==================================
Stage                                   Elapsed       Result
======================================  ============  ==================================
Setup, synthesis, floorplan, placement  5.9 min
Clock tree                              214 s
Global route with its repairs           1,111 s       0 overflow (2.17 m), 1,152 diodes
Detailed route, antenna rounds          4,344 s       0 violations; 59, 14, 1, 0 antenna nets
ECO stage (one round)                   1,177 s       round 1 stands
Finish, clock reports, GDS, views       about 9 min
signoff run (8 jobs)                    about 26 min  SIGNOFF PASS, 29 checks
Own checks                              about 4 min   all pass
Whole make signoff                      160.2 min     exit 0
======================================  ============  ==================================

4 ECO stage
===========

From its report (own extraction; setup at ss in func, hold at ff in
sign-off's two modes):

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before        0.068      0.118     34      1      0.437
   round 1       0.111      0.085      0      0      0.265
   round 1 stands
   recovery not run (ECO_RECOVER unset or 0)

Round 1 moved no trunk load, put 3 branch and 7 tap stages in (release
1.0: 19 stages in two rounds), split the session macros' tap net (5 of its
9 loads to a sibling of the tap, 0.827 ns at its loads before) and put 10
midpoint buffers on long routes over a limit; 28 cells changed and 51
nets were rerouted. Its figures met every bound of the stage, so no second
round ran.

5 Clock
=======

Clock reports (tests/clock_report.tcl, extracted) of the routed database
before the ECO stage and of the final database, against the plan's
targets (section 7.5):

=====  ======  ==============  ========  =============  ==========
Clock  Corner  Skew, routed    Skew      Mean, ns       Slew, ns
=====  ======  ==============  ========  =============  ==========
clk    ss      0.437           0.265     3.593          0.181
clk    tt      0.256           0.163     2.018          0.114
clk    ff      0.166           0.112     1.331          0.084
hclk   ss      0.109           0.109     2.115          0.150
hclk   tt      0.066           0.066     1.205          0.092
hclk   ff      0.047           0.047     0.784          0.068
=====  ======  ==============  ========  =============  ==========

The routed database was inside every skew target before the ECO stage
(item: within 0.1 ns of them); make signoff's clock-target check passed
every figure of the final database. By region at ss (mean, ns): West
3.603, session 3.579, context 3.613, rule 3.632. The macros' clock pins
arrive at 3.446 to 4.042 ns at ss (the rule macros 0.40 ns late on
purpose); the worst clock slew of any pin is 0.495 ns at ss, at
clkbuf_4_15_0_clk_tap_context_registers_net/A. The routed-database
figures come from tests/clock_report.tcl run on build/dpi_classifier/5_route.odb
of this clone, by hand, one corner a session.

6 Sign-off
==========

``make signoff``, signoff/pending empty:

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record
   slack  setup/func/ss +0.111 ns; setup/shift/ss +4.721 ns; hold/func/ff +0.085 ns
   electrical 0 pins over at every corner in both modes
   clocks  register clock-pin slew 114.09 ps at tt; port registers within
           0.065 ns (clk) and 0.088 ns (hclk) of the mean at ss
   ir     VDD 3.06 mV (0.170%), VSS 2.86 mV (0.159%)
   power  63.825 mW at tt (test=workload)
   drc, lvs, antenna, routing, equiv, gatesim 24/24, coverage, mutants,
   crossings, goals pass; wire length 1.704 m, 0 router violations

Own checks in ``make signoff``: bench figures of the final netlist PASS
(verdict latency 18, tree step 2, session turnaround 14, 5.995 cycles per
verdict, equal on 4 starts and the RTL), scan shift PASS (8 chains of 571,
571, 571, 567, 568, 571, 572 and 229 flops), four-state PASS, every clock
target met, floorplan checks pass, view check PASS, pin table current.

Worst paths by loop (make signoff's excerpt):

.. code-block:: text

   setup: 10 worst of 120 reported paths
       0.111  func  ss  ports   scan_in[5] -> u_adu_parser.beat_byte[97]
       0.183  func  ss  walk    u_verdict_unit.writeback_pointer[1] -> u_rule_walker.g_context[10].u_context_gate.u_cell
       0.361  func  ss  other   u_verdict_unit.verdict_pointer[0] -> verdict_data[3]
       0.468  func  ss  walk    u_verdict_unit.writeback_pointer[1] -> u_rule_walker.g_context[4].u_context_gate.u_cell
       0.525  func  ss  walk    u_verdict_unit.writeback_pointer[1] -> u_rule_walker.g_context[7].u_context_gate.u_cell
       (five ahb_haddr[4] -> ahb_hrdata paths, 0.981 to 1.082)
   hold: 10 worst of 90 reported paths
       0.085  func/shift  ff  window   issue_descriptor[25] -> u_issue_window.entry[2][1]
       0.085  func/shift  ff  window   descriptor[49] -> u_issue_window.entry[7][39]
       0.090  func/shift  ff  window   descriptor[38] -> u_issue_window.entry[6][40]
       0.101  func/shift  ff  session  context_field[438] -> u_session_tracker.writeback_data[7]
       0.102  func/shift  ff  window   u_adu_parser.stage_register[0][0] -> u_issue_window.entry[7][31]

The worst setup path starts at the scan_in[5] port in functional mode,
timed against its port budget; it was not analysed further.

Power by group (make power-groups):

.. code-block:: text

   group                                    cells   total_mw
   clock-net drivers                          611     4.8503
   clock gates                                 46     0.1008
   flip-flops behind a gate                  3021     0.6083
   flip-flops, free                          1199     3.5812
   SRAMs, Liberty                               8    11.6312
   SRAMs, specification                         8    40.0000
   data buffers, inverters, delay cells      8034     2.6234
     of which clkbuf on data nets               0     0.0000
   other logic                              13486     0.4297
   sign-off power_mw                                 63.8249

   clk by tree level: levels 1 to 8 (78 cells) 1.1295, level 9 (188)
   0.8939, level 10 (171) 1.1629, level 11 (94) 0.3858, level 12 (29)
   0.3607, level 13 (20) 0.4699, all (580) 4.4027; hclk all (31) 0.4476
   clock-net drivers by cell: clkbuf_8 224 (1.8940), clkbuf_16 387 (2.9563)

Of the 450 clock nets that drive registers, the clock stage's clkbuf_8
leaves drive 169 (median 10 registers) and the tree builder's clkbuf_16
level buffers 281 (median 8), read from the final database by a script
run by hand. The report's SRAM port rates: csb0 low in 27.4% (rule bank 0) and 20.9%
(rule bank 1) of the workload run, 9.0% and 9.2% on the session banks;
web0 low in 1.6% (rule) and 5.3 to 5.4% (session); csb1 never low.

7 Release
=========

``signoff run signoff/dpi_classifier.toml --release -j 8 --out
build/signoff/release`` on the same clone, started once ``make signoff``
had recorded its figures in runs/signoff.csv and run beside its own
checks (27 min 51 s):

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 30 passed; not applicable: frozen, rebuilt,
         levels, faults
   setup_slack_ns=0.11059 hold_slack_ns=0.085241 power_mw=63.825

The record check compared the figures with runs/signoff.csv (19 of 19).
This is release 1.1 (doc/release.rst). The layout picture
(runs/layout.png) is of this run's GDS, made by make picture in the same
clone.

8 Beside the run
================

The ECO stage with the recovery round (ECO_RECOVER=1) was tried on the
same routed database in a folder of its own (runs/trial-eco-12.rst,
section 6): OpenROAD stopped with signal 11 in the route of the round's
3,825 nets.

9 What the next run would change
================================

* The tree builder's clkbuf_16 level buffers that drive registers below
  the gates and taps could be sized down or replaced by clkbuf_8 leaves.
* The recovery round's crash in the route of its changes is not
  understood; a smaller first step (downsizing only, no buffer removal)
  would show whether the route of fewer nets completes.
