.. ===========================================================================
.. run-10.rst: clean-checkout run of commit b799f52, the sized clock tree
.. ===========================================================================

=====================================================================
run-10: one make signoff from a clean checkout of b799f52 (sized tree)
=====================================================================

1 What changed from run-9
=========================

Three changes from the power table of release 1.0 (runs/power-run-9.rst):

* the SRAM wrapper holds clk1 low (port 1 is never selected);
* the clock stage builds clkbuf_8 leaves of up to 20 registers within 60 um
  without dummy loads, splits leaves above 0.17 ns at ss, returns each tap
  beside its trunk repeater after the tree builder, and keeps clock buffers
  out of every repair;
* the ECO stage repeats until +0.08 ns of setup and +0.05 ns of hold on its
  own extraction, with repair margins of 0.10 and 0.08 ns.

The RTL's clock gating is release 1.0's (1,614 of 4,220 flops).

2 What was run
==============

A fresh clone of commit b799f52 in an empty folder::

   make signoff THREADS=7 SIGNOFF_JOBS=7

Every OpenROAD stage ran on 7 threads, beside other runs for its second
half (its finish and sign-off at a lower priority). Elapsed 174.1 min, exit
2.

3 Stages
========

======================================  ============  ==================================
Stage                                   Elapsed       Result
======================================  ============  ==================================
Setup, synthesis, floorplan, placement  about 6 min
Clock tree                              193 s         skew 0.314 ns at ss on the estimate
Global route with its repairs           1,341 s       0 overflow
Detailed route, antenna rounds          3,689 s       antenna nets 56, 4, 0
ECO stage (three rounds)                2,052 s       no round stands
Finish, GDS, views, sign-off            about 46 min  SIGNOFF FAIL (slack, electrical)
======================================  ============  ==================================

4 ECO stage
===========

The routed database came to the ECO stage with 0.556 ns of clk skew at ss
(run-9: 0.972 ns), so the return of the taps beside their repeaters removed
most of the routed mismatch. The report:

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before       -0.055      0.085      3      0      0.556
   round 1      -0.412      0.051      1      0      0.423
   round 2      -0.240     -0.034      0      0      0.373
   round 3       0.039     -0.033      0      0      0.373
   no round stands, routed database kept

The clock steps put 18 delay stages in: 4 branch and 7 tap stages in
round 1, 3 and 4 in round 2 (run-9: 19), and no trunk load needed moving.
The first round's clock steps made
verdict_data[0] late by 0.36 ns, and the third round repaired setup. Its
hold of -0.033 ns is the flow's own view, with scan_en free: the paths from
the scan_en port to the SCE pins of the issue window's entries. Sign-off
holds scan_en by case analysis in both modes and does not time them. The
stage rejected round 3 for that figure alone, and the routed database went
to sign-off with its -0.055 ns and three slew misses.

A trial of the ECO stage on this routed database (4 threads, the ECO
stage of commit 8e766aa that judges hold in sign-off's two modes,
functional and shift) repeated rounds 1 and 3 to the picosecond and let
round 3 stand:

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before       -0.055      0.085      3      0      0.556
   round 1      -0.412      0.051      1      0      0.423
   round 2      -0.240      0.047      0      0      0.373
   round 3       0.039      0.047      0      0      0.373
   round 3 stands

No sign-off was run on that trial database.

5 Sign-off and the project's checks
===================================

SIGNOFF FAIL, 27 passed; failed: slack (setup -0.055 ns at ss in func, at
verdict_data[0]) and electrical (4 items, the routed database's slew
misses). Hold +0.086 ns at ff. IR drop 0.215%. The project's checks: scan
shift, four-state, bench figures, views and pin table pass; the clock
targets fail on clk skew at ss (0.556 ns against 0.45) and tt (0.333 ns
against 0.28).

6 Power
=======

Sign-off's power_mw is 69.38 mW (run-9: 88.16 mW). By group
(make power-groups):

.. code-block:: text

   group                                    cells   internal  switching    leakage   total_mw
   clock-net drivers                          562     2.6710     3.9578     0.0000     6.6289
   clock-tree loads, output open                0     0.0000     0.0000     0.0000     0.0000
   clock gates                                 26     0.0544     0.0008     0.0000     0.0551
   flip-flops behind a gate                  1614     0.1183     0.0070     0.0000     0.1253
   flip-flops, free                          2606     7.7806     0.0962     0.0000     7.8768
   SRAMs, Liberty                               8    11.5103     0.0454     0.0761    11.6318
   SRAMs, specification                         8          -          -          -    40.0000
   data buffers, inverters, delay cells      7952     0.7605     1.8607     0.0000     2.6212
     of which clkbuf on data nets               0     0.0000     0.0000     0.0000     0.0000
   other logic                              14222     0.1911     0.2532     0.0000     0.4443
   sum of groups                                                                      69.3834

The clock-net drivers fell from 12.08 to 6.63 mW, the dummy loads from
1.70 mW to none and the SRAMs' Liberty part from 23.14 to 11.63 mW. No
clock buffer drives a data net.

By tree level and by cell (level 1 drives the port's net, and a clock gate
counts as a level); run-9's levels 9 to 13, where its leaves were, took
10.18 mW of its 11.40 mW on clk:

.. code-block:: text

   clock level                              cells   internal  switching    leakage   total_mw
   clk 1 to 7                                  35     0.3341     0.3549     0.0000     0.6893
   clk 8                                       33     0.1033     0.2993     0.0000     0.4026
   clk 9                                      243     0.6821     1.0724     0.0000     1.7545
   clk 10                                      90     0.5318     0.8330     0.0000     1.3649
   clk 11                                     126     0.8069     1.0561     0.0000     1.8630
   clk 12                                       4     0.0519     0.0440     0.0000     0.0959
   clk all                                    531     2.5103     3.6598     0.0000     6.1701
   hclk all                                    31     0.1607     0.2980     0.0000     0.4588

   master                                   cells   internal  switching    leakage   total_mw
   sky130_fd_sc_hd__clkbuf_8                  294     1.8836     2.4236     0.0000     4.3072
   sky130_fd_sc_hd__clkbuf_16                 268     0.7874     1.5343     0.0000     2.3217

Levels 1 to 7 are summed here from the report's rows.

