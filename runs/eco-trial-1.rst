.. ===========================================================================
.. eco-trial-1.rst: first routed trial of change 1.2.1
.. ===========================================================================

=========================================================
eco-trial-1: change 1.2.1 routed and signed off, a trial
=========================================================

1 Run
=====

In the project folder, on a copy of run-19's build (release 1.2 rebuilt
from one commit), at commit bb2126b's flow and the plan of eco-plan-1::

   make eco-signoff THREADS=8 SIGNOFF_JOBS=8

The base stages were up to date and did not run. The planner took 470 s,
eco-apply two attempts (the first stopped on DRT-1231 at
ahb_hrdata[0]/RESET_B, as the base's own ECO stage does, and the second
rerouted that net too) and 545 s for the second, and sign-off 21 minutes.
The project's clock and interface checks did not run: the planner's code
changed while the checks ran, the clock check's prerequisites started a
new plan, and the run was stopped there.

2 Route
=======

The second attempt's report (reports/eco_route.rpt) gave these figures.

====================================  =====
Figure                                Value
====================================  =====
Nets rerouted                         33
Other nets changed by the router      13
Router violations                     0
Unrouted nets                         0
Antenna nets (all among the changed)  1
====================================  =====

Two antenna rounds moved long met2 and met3 runs of _12241_ up, and the
net still broke the met4 side-area rule at spare_sess_1_10/A (ratio 3,420
against 2,776). A run on the top routing layer cannot move up, so
apply.tcl now gives such a pin a free spare buf_8 of the nearest island as
its driver (commit 47e259f), whose input gate is 5.9 times the and2_1's.

The new nets run 1.5 to 2.5 times their Manhattan length. The table lists
a few of them, from the DEF of each database.

==========  ============  ==========
Net         1.2           1.2.1 trial
==========  ============  ==========
_02364_     20.5 um       308.3 um
_12241_     4.0 um        369.2 um
_15933_     55.3 um       402.1 um
eco_p5_3    (new)         374.2 um
eco_p6_1    (new)         314.6 um
==========  ============  ==========

3 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL dpi_classifier_eco (not signed off): 27 passed;
         failed: frozen, antenna, electrical
   setup_slack_ns=0.19283 hold_slack_ns=0.080525 power_mw=63.944

equiv, rtl, bench, gatesim, coverage, mutants, slack, power, ir, drc and
lvs passed. The bench figures of the final netlist equal the RTL's (18, 2,
14, 5.995), and the scan shift (8 chains), scan-input and four-state checks
passed on the ECO's netlist and database.

frozen failed on all eight layers that the table listed (met1 to met4 and
mcon to via3), because the tool holds the layers it names. With li1, via4
and met5 named instead, a run of frozen alone passed base_layers, pins,
outline, via4 and met5 and failed li1 on 27 new mcon vias, whose li1 pads
stand on cell pins. Its figures: 0 cells added, removed, resized or moved,
47 nets rerouted. The GDS XOR of make eco-mask-check on the same plan
found li1 changed at 15 slivers (0.0545 um2 in all, 9 added and 6
removed) where via pads stick out of cell pins, so the li1 failure is a
real change of that mask. It stands in signoff/pending.

electrical failed at every corner. At ss, 36 pins exceed the 0.75 ns
transition (worst spare_sess_0_14/A and _25723_/A, 2.222 ns on net _02364_
from nor2_1 _30462_) and 4 outputs exceed their capacitance (_30462_/Y
77.8 fF against 50.4). Every failing net is an input or output of the
patch: weak drivers (inv_1, nor2_1, nor3_1, nand2_1, o221ai_1 at x 1,080
to 1,153 um) now reach the session islands 112 to 230 um away, over the
detours above. The patch's own paths keep 7.27 ns of setup slack at ss,
so only the electrical limits bind.

4 Next
======

The spare choice needs an electrical cost (the driver's strength and the
routed length to the island), and the route should keep the existing
wires of a net that only gains a branch.
