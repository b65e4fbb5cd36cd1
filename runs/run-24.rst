.. ===========================================================================
.. run-24.rst: second release run of 1.3, SIGNOFF FAIL
.. ===========================================================================

==================================================================
run-24: make signoff of 3d50936, and its sign-off
==================================================================

1 What was run
==============

A fresh clone of commit 3d50936 in an empty folder, with nothing moved
while it ran (21:56 to 23:00)::

   make signoff THREADS=8 SIGNOFF_JOBS=8

Every stage up to the final database and the GDS completed. Its synthesis,
placement and clock-tree databases are md5-equal to run-23's (1_synth.v
fdba9f1c, 3_place.odb e86458e9, 4_cts.odb 67077875). ``make views`` then
stopped on the spare list::

   PASS spare_list: 600 spare cells as in build/dpi_classifier/reports/3_place_spares.csv
   Error: spare_list.tcl, 348 spare_list: 600 of 670 spare outputs without a landing on met1

so make exited with status 2 before ``signoff run``. ``signoff run
signoff/dpi_classifier.toml --release`` on the same clone then signed off
the final database (23:00 to 23:13, at a lower priority beside the next
run)::

   SIGNOFF FAIL dpi_classifier (not signed off): 26 passed; failed: slack, clocks, record
   fail setup/func/ss_100C_1v60: -0.12631 ns (at least 0), ahb_haddr[8] to ahb_hrdata[20]$_DFFE_PN0P_/D
   fail slew/func/tt_025C_1v80: 212.59 ps (at most 150), ahb_hrdata[0]$_DFFE_PN0P_/CLK; 3 of 4220 pins over
   power_mw=64.734 hold_slack_ns=0.081059

DRC, LVS, antenna, routing, parasitics, electrical, IR, equivalence, the
gate-level bench, coverage and mutants passed. record failed because the
figures differ from release 1.2's runs/signoff.csv.

2 Clock before the ECO stage
============================

The routed database came to the ECO stage with these clock figures
(tests/clock_report.tcl, extracted, ss / tt / ff):

=====  =====================  =====================  =====================
Clock  Skew (ns)              Mean insertion (ns)    Register slew (ns)
=====  =====================  =====================  =====================
clk    0.521 / 0.316 / 0.203  3.517 / 1.965 / 1.293  0.194 / 0.120 / 0.086
hclk   0.299 / 0.169 / 0.114  2.415 / 1.374 / 0.900  0.347 / 0.213 / 0.147
=====  =====================  =====================  =====================

clk misses its skew targets (0.45 / 0.28 / 0.20) at every corner, by less
than in run-19 (0.746 / 0.438 / 0.276). Its earliest registers are behind
the issue window's queue gate (3.240 to 3.369 ns at ss, 0.1 ns earlier
than on the placement estimate) and its latest behind the issue gate and
the session entries (up to 3.761 ns); the clock stage's estimate already
spread 0.392 ns. The taps fed from the trunk's first segment, west of the
West repeater, needed 8 to 11 delay stages in the clock stage's match.
hclk misses its register slew target: three registers of the AHB data
output, up to 560 um apart, shared one leaf buffer from the step that
gives registers on inner tree buffers a leaf of their own.

3 ECO stage
===========

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before       -0.280      0.070     28      1      0.521
   round 1      -0.218     -0.011      4      1      0.967
   round 2      -0.164      0.056      1      0      0.428
   round 3      -0.126      0.081      0      0      0.427
   round 3 stands

Round 1 moved 11 trunk loads beside their repeaters. Those were the taps
that the clock stage had placed on the trunk at their groups' x, and the
skew rose to 0.967 ns, so round 2 put in 14 branch and 37 tap stages (57
delay stages in all with round 1's 6). The mean clk insertion of the final
database is 4.076 ns at ss, over the 4.00 ns bound, and the clock-net
drivers draw 5.73 mW (731 cells; run-19 4.96 mW, 638) of the 64.73 mW.

The worst setup paths before the stage and after it run from an AHB input
to a read-data register. Before it, ahb_haddr[5] to ahb_hrdata[7] had
-0.28 ns on the routed database (with the clock reports' extraction),
through a read-mux net of 0.344 pF whose next buffer
takes 1.049 ns, with the capture register's hclk arrival 0.375 ns before
the mean arrival that the port budget is referred to. The stage repairs
setup by sizing and pin swaps only, and took it to -0.126 ns.

The stage also dropped every landing: the 600 landing wires written by the
detailed-route stage were in 5_route.odb and in no later database.

4 Fixes
=======

* The ECO stage's trunk step leaves the taps and their delay stages in
  place (commit f0108e6).
* A group of registers on an inner tree buffer wider than 150 um is cut
  into parts, each with its own leaf (commit f0108e6).
* The landings are written in the finish stage, with their places held by
  obstructions through the detailed route and the ECO stage (commit
  10565c4).

The setup miss on the AHB input path, the early queue-gate branch and the
power were not addressed before the next release run.
