.. ===========================================================================
.. run-19.rst: release 1.2 rebuilt from one commit
.. ===========================================================================

=========================================================
run-19: make signoff of 2c87a34 (release 1.2), one commit
=========================================================

1 What was run
==============

A fresh clone of commit 2c87a34, the commit of release 1.2, in an empty
folder, with nothing moved or changed while it ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8

It started at 00:55:19 and ended at 02:37:44 UTC on 2026-12-27 (102 min,
on a 15-core machine). This is the base of the metal-only change 1.2.1 and
the one-commit clean run of release 1.2 that run-18 was not.

2 Stages
========

The stage times below are the flow's own elapsed lines and the databases'
write times.

======================================  ============  ====================================
Stage                                   Elapsed       Result
======================================  ============  ====================================
Synthesis, floorplan, placement         about 2 min   575 spare cells in 25 islands
Clock tree                              119 s
Global route with its repairs           554 s         1,103 diodes
Detailed route, antenna rounds          2,463 s       0 violations
ECO stage, two attempts                 about 22 min  round 3 of the second attempt stands
Finish, GDS, views, sign-off, checks    about 25 min  SIGNOFF PASS, 28 checks
======================================  ============  ====================================

As in run-18, the ECO stage's first attempt stopped on DRT-1231 at
ahb_hrdata[19] and the second rerouted the cells of that RESET_B net. Its
rounds are those of run-18, line for line.

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before       -0.122      0.005     45      1      0.746
   round 1       0.266     -0.050      0      0      0.628
   round 2       0.192      0.044      0      0      0.421
   round 3       0.192      0.081      0      0      0.422
   round 3 stands

3 Sign-off against run-18
=========================

.. code-block:: text

   SIGNOFF PASS dpi_classifier: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record
   power_mw=63.942 setup_slack_ns=0.19244 hold_slack_ns=0.080587

The three figures that the release of 1.2 stated are equal to the last
digit, as are the bench figures of the final netlist and every other
figure that sign-off wrote.

===================  ==============  ==============
Figure               run-18          run-19
===================  ==============  ==============
setup_slack_ns       0.19244         0.19244
hold_slack_ns        0.080587        0.080587
power_mw             63.942          63.942
cell_area_um2        2.8733e+05      2.8733e+05
wire_length_um       1.7094e+06      1.7094e+06
timed_endpoints      18232           18232
===================  ==============  ==============

lock is not applicable in a clone, which holds no copy of the locked
limits to compare with (run-18 ran in the project folder). The own checks
give the results of run-18: the scan shift, scan-input, four-state,
floorplan, view, pin-table and spare-list checks pass, and make signoff
exits 2 because the clock targets of the routed database before the ECO
stage are missed at clk skew (0.746 / 0.438 / 0.276 ns against 0.45 /
0.28 / 0.20), for the cause in runs/run-17.rst, section 3. The final
database meets them (0.422 / 0.266 / 0.162 ns).

4 Databases
===========

The md5 digests of this run's databases are listed below, for the release
run of 1.2.1 to compare with. run-18's record kept none. The digest of
run-18's routed database, read from its clone before that build folder was
removed, began 8e467d997021a7, as run-19's does.

=====================  ================================
File                   md5
=====================  ================================
1_synth.v              1a8e9890a5a132209006dada2aac6405
2_floorplan.odb        a3a7d38b8ab273005d0521310188d203
3_place.odb            5c4389b1953165360d0ed25df9484bac
4_cts.odb              3a02e8e6a0317e059d1d1f08fb987307
5_1_global_route.odb   a8697a74c2adab016ba26d1cdbbe8f1d
5_route.odb            8e467d997021a78c2c310eabedff4b0b
5_eco.odb              8f3aef2ef53af7d15e9a176d08f03eb2
6_final.odb            40b9afe5f9dd512b9c46c0240d12e9e2
6_final.def            fc92f615ca24bc428f73908357d28032
6_final.v              f0ef637e72f97fbb5ab5d249d79757b2
6_final.gds            864cc03ed136a529351a1fcb36138a5f
=====================  ================================

The release run was not repeated on this clone.
