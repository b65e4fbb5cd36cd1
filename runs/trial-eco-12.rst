.. ===========================================================================
.. trial-eco-12.rst: detailed route and ECO of the gated design, trial
.. ===========================================================================

=====================================================================
trial-eco-12: detailed route, ECO and finish of the gated design
=====================================================================

1 What was run
==============

A trial, not a release run. It starts from the global-route database of
run-11's third global-route trial (runs/run-11.rst, section 4): run-11's
clock-tree database (commit ea2e556, 8 threads) taken through the
global-route stage with the antenna ratio margin of 10 and without the
repair after the diodes, the two settings that commit 8b6ad05 made the
flow's own. From there, in a clone of 8b6ad05, with every OpenROAD stage
on 7 threads and STAGE_DIR set to the trial's folder:

* 5_detail.tcl (detailed route and antenna rounds);
* eco.tcl three times: of 8b6ad05 (stopped in its first round), with the
  tap-match change of commit fcc5be1 only (stopped in its second round),
  and of fcc5be1 (run to its end);
* 6_finish.tcl and tests/clock_report.tcl at ss, tt and ff on the final
  database;
* the GDS step and ``signoff run`` on the trial's files (section 5);
* eco.tcl of fcc5be1 with ECO_RECOVER=1 on the same routed database, in a
  folder of its own (section 6).

run-12, a clean checkout of 8b6ad05 at 8 threads (``make signoff
THREADS=8 SIGNOFF_JOBS=8``), came to its ECO stage with the same figures
before the first round as this trial, to the last digit printed. It was
stopped in that first round once the cause below was found, and has no
other record.

2 Detailed route
================

The detailed route reached 0 violations in 1,985 s. The antenna rounds
found 59, 14 and 1 nets and left none (2,444 s for the three rounds).

The routed database's clock report (extracted, ss):

============  =====  ======  =======  ======  =======
Group         Pins   Min ns  Mean ns  Max ns  Skew ns
============  =====  ======  =======  ======  =======
clk all       3,991  3.282   3.491    3.719   0.437
hclk all      229    2.026   2.113    2.135   0.109
clk macros    8      3.641   3.832    4.056   0.415
============  =====  ======  =======  ======  =======

The worst clock slew was 0.827 ns at clkbuf_macro_1/A, on the session
macros' tap net.

3 ECO stage
===========

The figures before the first round, on the stage's own extraction: setup
+0.068 ns, hold +0.118 ns, 34 slew pins, 1 capacitance pin, clk skew
0.437 ns at ss.

Of 8b6ad05: the tap match took the session macros' tap (4.013 ns) as its
target, since it was the latest tap without an intended delay, and put
3 branch and 23 tap stages in the first round, raising every register tap
by about 0.5 ns toward the plan's 4.00 ns bound on the mean insertion.
The session macros' tap drives the four macro buffers at x 939 to 1,480 um
and y 413 to 631 um from (1,196, 539) um, and its net was routed 2.41 mm
(met3 1.03 mm, met4 1.38 mm) with five antenna diodes.

With the target taken from the register and clock-gate taps only: 3
branch and 7 tap stages, 10 midpoint buffers, 27 cells changed and 48 nets
rerouted in round 1, which ended with setup +0.113 ns, hold +0.085 ns,
cap 0, clk skew 0.272 ns and 10 slew pins. All ten were on the session
macros' tap net (the four macro buffers' inputs at 0.77 to 0.80 ns, five
diodes and the tap's output), which the stage did not split, since taps
were left out of the split.

Of fcc5be1, which also splits an SRAM tap net over the limit (5 of its 9
loads went to a sibling of the tap, at 0.827 ns before):

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before        0.068      0.118     34      1      0.437
   round 1       0.111      0.085      0      0      0.265
   round 1 stands

The stage ended after one round (1,219 s): 10 delay stages in the clock
tree (3 branch, 7 tap), one clock net split, 10 midpoint buffers; 28
cells changed and 51 nets rerouted. The recovery round did not run.

4 Final database
================

Clock reports of the final database (extracted):

=====  ======  =======  ============  ===============
Clock  Corner  Skew ns  Mean ins. ns  Register slew ns
=====  ======  =======  ============  ===============
clk    ss      0.265    3.593         0.181
clk    tt      0.163    2.018         0.114
clk    ff      0.112    1.331         0.084
hclk   ss      0.109    2.115         0.150
hclk   tt      0.066    1.205         0.092
hclk   ff      0.047    0.784         0.068
=====  ======  =======  ============  ===============

Every figure is inside the targets of the block plan, section 7.5. The
macros' clock arrival at ss spans 3.446 to 4.042 ns.

5 Sign-off of the trial
=======================

The GDS step ran on the trial's final DEF, and ``signoff run
signoff/dpi_classifier.toml -j 7`` ran on the trial's synthesis netlist
(run-13's clean checkout of fcc5be1, byte-equal to run-11's), final
database and GDS, in a clone outside the project's folder, so the lock
check had nothing to compare (N/A). It ended SIGNOFF FAIL with 28 checks
passed and one failed: record, whose figures in runs/signoff.csv are
run-9's (a trial run does not write them). Every other check passed,
DRC, LVS, antenna, routing, electrical, slack, clocks, crossings, IR,
power, equivalence, the RTL comparison and gate-level simulation among
them.

===========================================  ==================
Figure                                       Trial
===========================================  ==================
Setup at ss, functional mode                 +0.111 ns
Setup at ss, shift mode                      +4.721 ns
Hold at ff                                   +0.085 ns
Register clock-pin slew at tt                114.09 ps
Static IR drop                               0.170% (3.06 mV)
power_mw at tt, workload run                 63.82 mW
Bench figures of the final netlist           18 / 2 / 14 / 5.995
Wire length                                  1.704 m, 0 router violations
===========================================  ==================

Power by group (make power-groups on the trial's sign-off folder):
clock-net drivers 4.85 mW (611 cells: 224 clkbuf_8, 387 clkbuf_16),
clock gates 0.10 mW (46), flip-flops behind a gate 0.61 mW (3,021 of
4,220), free flip-flops 3.58 mW (1,199), SRAMs 11.63 mW Liberty and
40.00 mW by the specification, data buffers, inverters and delay cells
2.62 mW, other logic 0.43 mW; no clkbuf on a data net.

The project's own checks after sign-off (scan shift, four-state, the
bench figures of the final netlist, views, pin table, floorplan) were not
run on the trial; the clock reports are in section 4.

6 ECO stage with the recovery round
===================================

eco.tcl of fcc5be1 with ECO_RECOVER=1 (7 threads) repeated round 1 to
the figures of section 3 and let it stand. The recovery round then held
35,318 cells and 659 clock nets, downsized cells on paths with slack, put
89 of them back to their old size under its 0.106 ns guard (setup
+0.111 ns before routing), and took out 797 buffers: 1,618 cells changed
and 3,825 nets to reroute. OpenROAD stopped with signal 11 in that route
(after two EST-0026 warnings on midbuf_2/X of net6838, a midpoint buffer of
round 1), so the round has no figure of its own extraction and nothing of
it stands. The crash was not analysed further.
