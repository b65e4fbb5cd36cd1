.. ===========================================================================
.. run-27.rst: fifth release run of 1.3
.. ===========================================================================

==================================================================
run-27: make signoff of 03f9953, stopped in the ECO stage
==================================================================

1 What was run
==============

A fresh clone of commit 03f9953 in an empty folder, with nothing moved
while it ran (23:40 to 00:38)::

   make signoff THREADS=8 SIGNOFF_JOBS=8

Commit 03f9953 holds every fix of run-24 to run-26: the ECO stage leaves
the taps in place, wide register groups on inner tree buffers get a leaf
each part, the landings are written in the finish stage, and the
global-route repair splits wires at 1,000 um.

2 Up to the ECO stage
=====================

The global-route stage completed (414 s) with no overflow, 1,434 antenna
diodes in five rounds (run-22: 1,103), and +0.030 ns of hold and no setup
miss on its own estimate. The detailed route reached 0 violations (800 s),
and its antenna rounds left no net.

The routed database came to the ECO stage with these clock figures
(extracted, ss / tt / ff):

=====  =====================  =====================  =====================
Clock  Skew (ns)              Mean insertion (ns)    Register slew (ns)
=====  =====================  =====================  =====================
clk    1.080 / 0.650 / 0.386  3.858 / 2.148 / 1.405  0.205 / 0.125 / 0.090
hclk   0.283 / 0.159 / 0.111  2.410 / 1.373 / 0.902  0.176 / 0.109 / 0.079
=====  =====================  =====================  =====================

The hclk register slew of run-24 is mended (0.176 ns at ss against 0.347).
clk is worse: the trunk net from the West repeater to the session
repeater, which also feeds four taps along it, gave 0.898 ns of slew at
clk_trunk_session/A at ss (run-24: 0.497 ns), over the 0.75 ns limit, and
everything behind the session repeater came late. The ECO stage's row
before its first round::

   before: setup -0.567 ns, hold +0.013 ns, 46 slew pins, 0 capacitance pins, skew 1.080 ns

Its first round put in 14 branch and 17 tap stages and moved no tap.

3 ECO stage
===========

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap clk_skew_ns
   before       -0.567      0.013     46      0      1.080
   round 1       0.004      0.051      6      0      0.479
   round 2       0.047      0.076      3      0      0.424

Round 2 put in 18 branch and 14 tap stages (63 delay stages in the two
rounds). Round 3 changed 4 cells and 9 nets, and the incremental global
route of those nets then stopped the stage::

   eco round 3: 4 new, resized or moved cells, 9 nets rerouted
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: eco.tcl, 501 GRT-0116

so make exited with status 2 at 00:38, with no final database, and no
sign-off check ran on a layout. ``signoff run --release`` on the clone
failed on every layout check.

The trunk net behind the slew at clk_trunk_session/A, from the run's DEF
and the clock reports' SPEF at ss (scripts/net_layers.py):

==================  ======  =====  ======  ======  ========  =======
Net, run            met1    met2   met3    met4    total um  wire pF
==================  ======  =====  ======  ======  ========  =======
clk_trunk_west_net  318.9   82.4   603.9   46.2    1,051.5   0.233
(run-24)
clk_trunk_west_net  196.9   91.5   1,010.8 1,033.2 2,332.4   0.473
(run-27)
==================  ======  =====  ======  ======  ========  =======

The same net, from the West repeater to the session repeater with four
taps along it, was routed over more than twice the length in run-27, 1 mm
of it on met4, the vertical clock layer. The clock takes met3 and met4
only, and met3 is the layer that the session channel fills first
(runs/clock-tap-1.rst, section 3).

4 Not done
==========

The congestion of round 3 was not located. The settings that changed the
routing against run-24 are the wire split at 1,000 um (1,434 antenna
diodes against run-24's 1,010) and the clock stage's split leaves.
No further release run was started in the session.
