.. ===========================================================================
.. eco-trial-3.rst: change 1.2.1 with the load-aware plan, signed off
.. ===========================================================================

==============================================================
eco-trial-3: change 1.2.1 with the load-aware plan, signed off
==============================================================

1 Run
=====

In the project folder, on run-19's build, at commit c460cb7 (the planner's
load prediction and repair, and the plan's nets guided along their
spanning trees, as in runs/eco-electrical-1.rst)::

   make eco-signoff THREADS=8 SIGNOFF_JOBS=6

The planner took about 9 minutes and reported four nets over their
predicted limit. eco-apply stopped on DRT-1231 at ahb_hrdata[0]/RESET_B in
its first attempt, as in every trial, and the second took 585 s. Sign-off
took 19 minutes. make eco-signoff exited 2, for the electrical and frozen
checks and the mask check.

2 Results
=========

.. code-block:: text

   SIGNOFF FAIL dpi_classifier_eco (not signed off): 28 passed;
         failed: electrical; open: frozen
   power_mw=63.943 setup_slack_ns=0.19326 hold_slack_ns=0.080665

The figures of the ECO against release 1.2 (run-19) and the first trial
are given below.

=====================================  ============  ============  ============
Figure                                 run-19 (1.2)  eco-trial-1   eco-trial-3
=====================================  ============  ============  ============
Setup at ss, func                      +0.19244      +0.19283      +0.19326
Hold at ff                             +0.080587     +0.080525     +0.080665
power_mw at tt                         63.942        63.944        63.943
Spare cells' power (power groups)      0.0000        0.0012        0.0011
Spare gates used                                     10            14
Nets rerouted (frozen)                               47            55
Other nets changed by the router                     13            16
Antenna nets                                         1             0
Slew pins, ss / tt / ff                0 / 0 / 0     36 / 20 / 5   15 / 3 / 0
Capacitance pins, ss                   0             4             0
Worst slew at ss                                     2.222 ns      1.444 ns
li1 XOR (eco-mask-check)                             15, 0.0545    8, 0.0153
                                                     um2           um2
=====================================  ============  ============  ============

Every other check passed: equiv, rtl, bench, gatesim, coverage, mutants,
slack, power, ir, drc, lvs, antenna, routing and the rest, and frozen's
base_layers, pins, outline, via4 and met5 (0 cells added, removed,
resized or moved). The project's checks on the ECO build passed: bench
figures of the final netlist (18, 2, 14, 5.995), scan shift (8 chains),
scan inputs, four-state, clock targets of the final database (clk skew
0.422 / 0.266 / 0.162 ns, hclk 0.251 / 0.146 / 0.089 ns), interface
slack, power groups, floorplan, views and pin table.

The remaining slew misses are the four nets that the planner reported:
_01970_ (o221ai_1, 1.444 ns at spare_sess_0_17/A2), _12988_ (nand3_1),
_12241_ (nand2_1) and _15933_ (inv_1), each a weak driver that reaches a
spare gate 130 to 230 um away, for which the islands hold no copy and no
free gate to compute it again (runs/eco-electrical-1.rst, section 3).
li1 changes at 8 via pads (0.0153 um2), and frozen counts 32 li1 changes,
the mcon vias of the routed nets.

The power target is 1.2's 63.942 mW plus what the used spares draw
(0.0011 mW): 63.943 mW is at that bound to the figure's last digit.
