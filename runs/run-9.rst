.. ===========================================================================
.. run-9.rst: clean-checkout run of commit a1cddc0, clk balanced when routed
.. ===========================================================================

==================================================================
run-9: one make signoff from a clean checkout of a1cddc0 (release)
==================================================================

1 What changed from run-8
=========================

Only the ECO stage (commit a1cddc0; block plan, section 7.5; design review
R17). run-8 and run-7 missed the plan's clk skew targets (0.842 ns at ss
against 0.45 ns) because the taps are matched on the placement estimate.
Read off run-7's routed database (the same bytes as run-8's):

* the West trunk repeater's net carried 0.41 pF of wire and 0.646 ns of
  slew at its loads, out to two delay stages that the tree builder had moved
  up to 460 um from the trunk; the session trunk repeater behind it took
  0.74 ns (0.62 ns on the placement estimate), and the session cluster came
  0.30 ns after the West region;
* the ECO's split of a tree net behind session entry gate 1 placed the
  sibling 165 um from the gate, which then drove both and came 0.30 ns
  after its eleven siblings;
* inside the session gate tap, the branch of the context gates came 0.19 ns
  before the branch of the entry gates.

The ECO stage now, in each round but the last, moves far trunk loads beside
their repeater, matches tree branches and taps by clkbuf_8 stages on the
parasitics extracted before the round, places split siblings beside their
driver and sizes up a clock gate that drives two. It runs until setup,
hold, slew and capacitance are met and the clk skew at ss is under 0.40 ns
on its own extraction, three rounds at most.

A trial of an earlier form on run-7's routed database (5 threads; every
branch matched to the latest one, the split before the clock steps) moved
the same four trunk loads: the session trunk repeater's output came 0.45 ns
earlier and the skew fell from 0.972 to 0.740 ns in the first round, but
the branch matching then chased the late entry gate 1 (0.62 ns after the
second round) and the first round left hold at -0.008 ns. Hence the
single-outlier rule, the clock steps before the split, and a last round
that repairs only.

2 What was run
==============

A fresh clone of commit a1cddc0 in an empty folder::

   make signoff THREADS=10 SIGNOFF_JOBS=10

then, in the same clone::

   signoff run signoff/dpi_classifier.toml --release -j 14 --out build/signoff/release

Every OpenROAD stage ran on 10 threads. The clone ran beside run-8 up to
run-8's sign-off. Its synthesis, placement, clock-tree and detailed-route
databases are byte-identical to run-8's (md5).

3 Stages and times
==================

======================================  ============  ==================================
Stage                                   Elapsed       Result
======================================  ============  ==================================
Setup, synthesis, floorplan, placement  7.5 min
Clock tree                              197 s
Global route with its repairs           2,155 s       0 overflow before the repairs (2.23 m)
Detailed route, antenna rounds          3,187 s       0 violations, 0 antenna nets
ECO stage (two rounds)                  1,932 s       round 2 stands
Finish, GDS, views                      about 7 min
signoff run (10 jobs)                   about 29 min  SIGNOFF PASS, 29 checks
Own checks                              about 4 min   all pass
Whole make signoff                      173.4 min     exit 0
======================================  ============  ==================================

4 ECO stage
===========

From its report (own extraction; setup at ss in func, hold at ff):

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before       -0.220      0.032     17      1      0.972
   round 1       0.064      0.016     16      0      0.551
   round 2       0.076      0.025      0      0      0.361
   round 2 stands

Round 1 moved four trunk loads (the West gate and register taps' first
delay stages by 459 and 143 um, the session gate tap by 214 um, the rule
register tap's stage by 79 um) and put 6 branch stages in; its split of the
net behind entry gate 1 sized that gate to sdlclkp_4. Round 2 put 5 branch
and 8 tap stages in, and its figures met every bound, so no third round ran.
Round 1's 16 slew pins were the scan-enable net of the entry gates (0.78 ns)
and one data net behind a hold buffer (0.857 ns); round 2's repair cleared
them.

5 Clock
=======

Clock reports of the final database (extracted), against the plan's targets
(section 7.5), all met:

=====  ======  ========  =============  ==========
Clock  Corner  Skew, ns  Mean, ns       Slew, ns
=====  ======  ========  =============  ==========
clk    ss      0.361     3.755          0.177
clk    tt      0.247     2.110          0.112
clk    ff      0.152     1.398          0.080
hclk   ss      0.290     2.373          0.116
hclk   tt      0.172     1.361          0.074
hclk   ff      0.112     0.897          0.054
=====  ======  ========  =============  ==========

By region at ss (mean, ns): West 3.735, session 3.764, context 3.765, rule
3.911; run-8: 3.749, 4.050, 3.839, 3.852. The rule macros' clock pins are
0.40 ns after the registers on purpose (plan 7.5); the worst clock slew of
any pin is 0.591 ns at ss, at clk1 of u_sess_b1_lo (run-8: 0.671 ns at the
session trunk repeater).

6 Sign-off
==========

``make signoff``, signoff/pending empty:

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record
   slack  setup/func/ss +0.076 ns; setup/shift/ss +8.352 ns; hold/func/ff +0.032 ns
   electrical 0 pins over at every corner in both modes
   clocks  register clock-pin slew 111.73 ps at tt; port registers within
           0.179 ns (clk) and 0.201 ns (hclk) of the mean at ss
   ir     VDD 3.95 mV (0.220%), VSS 3.85 mV (0.214%)
   power  88.16 mW at tt (test=workload)
   drc, lvs, antenna, routing, equiv, gatesim 24/24, coverage (lines 100%,
   branches 99.35%), mutants (30 of 30, 20 of 20), crossings, goals 8/8 pass

Own checks in ``make signoff``: bench figures of the final netlist PASS
(verdict latency 18, tree step 2, session turnaround 14, 5.995 cycles per
verdict, equal on 4 starts and the RTL), scan shift PASS (8 chains of 571,
571, 571, 568, 571, 567, 572 and 229 flops), four-state PASS, floorplan
checks pass, clock targets all met, view check PASS, pin table current.

Worst paths by loop (make signoff's excerpt):

.. code-block:: text

   setup: 10 worst of 120 reported paths
       0.076  func  ss  other   u_verdict_unit.verdict_pointer[0] -> verdict_data[11]
       0.092  func  ss  window  u_verdict_unit.writeback_pointer[0] -> u_issue_window.entry[1][45]
       0.131  func  ss  window  u_verdict_unit.writeback_pointer[0] -> u_issue_window.entry[1][55]
       0.149  func  ss  window  u_verdict_unit.writeback_pointer[0] -> u_issue_window.entry[1][15]
       0.152  func  ss  walk    u_verdict_unit.writeback_pointer[0] -> u_rule_walker.write_pending[6]
       0.184  func  ss  ports   ahb_haddr[8] -> ahb_hrdata[11]
       (four more ahb_haddr[8] -> ahb_hrdata paths, 0.191 to 0.217)
   hold: 10 worst of 90 reported paths
       0.032  func/shift  ff  walk  u_rule_walker.read_walk[42] -> u_rule_walker.compare_walk[42]
       0.039  func/shift  ff  walk  u_rule_walker.read_walk[47] -> u_rule_walker.compare_walk[47]
       0.041  func/shift  ff  walk  u_rule_walker.compare_walk[23] -> u_rule_walker.read_walk[19]
       0.053  func/shift  ff  walk  u_rule_walker.compare_walk[13] -> u_rule_walker.read_walk[28]
       0.061  func/shift  ff  walk  u_verdict_unit.accepted_pass -> u_rule_walker.read_walk[49]

Against run-8, setup fell from +0.116 to +0.076 ns and hold from +0.097 to
+0.032 ns. The worst hold paths are scan-chain links (Q to the next flop's
SCD) between walk registers, whose clock leaves the ECO's clock steps moved
against each other; they were not analysed further.

7 Release
=========

``signoff run signoff/dpi_classifier.toml --release -j 14 --out
build/signoff/release`` on the same clone, after ``make signoff`` had
recorded its figures in runs/signoff.csv (26 min 6 s):

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 30 passed; not applicable: frozen, rebuilt,
         levels, faults
   setup_slack_ns=0.076398 hold_slack_ns=0.032437 power_mw=88.161

The record check compared the figures with runs/signoff.csv. This is
release 1.0 (doc/release.rst). The layout picture (runs/layout.png) is of
this run's GDS, made by make picture in the same clone.

8 What the next run would change
================================

* Hold margin: +0.032 ns at ff on scan-chain links between walk registers.
  The ECO stage's hold repair holds 0.05 ns on its own extraction, and
  round 2's figure (+0.025 ns) was already under it; a third round of
  repair after the clock steps, or the hold repair of round 2 run after its
  clock stages are routed, would be the next step.
* The ECO stage carries the clock balance because the clock stage matches on
  the placement estimate; placing the delay stages at the trunk repeater in
  the clock stage would leave the ECO less to move.
