.. ===========================================================================
.. eco-li1-3.rst: pin vias placed back for li1 after the ECO route
.. ===========================================================================

=========================================================
eco-li1-3: the li1 pads of change 1.2.1 placed back
=========================================================

1 Cause
=======

The GDS XOR of eco-trial-3 against release 1.2 showed 8 li1 differences,
each 5 to 55 nm of an mcon via pad past a cell pin. The via lists of the
two databases name them:

* spare_logic_19_1/SCD, spare_logic_19_3/SCD and spare_sess_0_1/SCD, pins
  of unused spare flops on the islands' tie nets: the route laid the tie
  nets again and put each via one track (0.34 um) from the base's, so a
  pad past the pin left and another came;
* spare_logic_19_3/D: the base's via, whose pad stood 55 nm past the pin,
  moved inside the pin;
* spare_sess_0_22/X, the output of the buf_8 that the change uses: its new
  via's pad stood 5 nm past the pin.

Routes that keep or hold the tie wires did not converge (eco-li1-2).

2 Method
========

After the route and ahead of the fill, flow/eco/li1_pads.tcl moves each
pin via of a routed net whose pad lies past its pin: to the base's via on
the same pin, on its row or column, where the base had a pad past that
pin that the route took away; or else by the smallest step of 5 to 60 nm
that brings the pad inside the pin. A pad is inside when every point of it
on a 5 nm grid lies in one of the pin's li1 shapes.

3 Runs
======

Each run took eco-trial-3's plan on run-19's database.

==========================================  ==========  ==========  ==========
Figure                                      trial 1     trial 2     in the
                                                                    flow
==========================================  ==========  ==========  ==========
Database                                    eco-trial-3 eco-trial-3 eco-apply,
                                            routed      routed      4 threads
Join of a moved via to the router's place   met1 run    met1 patch  met1 run
                                            0.14 um     over both
                                                        pads
Fill                                        as routed   laid again  laid after
Vias moved                                  5           5           5
Pads not placed                             0           0           0
eco-mask-check (45 layers)                  0 differ    0 differ    li1 0
sign-off routing                            1 met1      pass        not run
                                            spacing
sign-off drc                                m1.2 at 2   pass        not run
                                            places
sign-off lvs                                pass        not run     not run
sign-off antenna                            pass        pass        not run
sign-off frozen                             li1 open    li1 open    not run
==========================================  ==========  ==========  ==========

The five moves were the same in each run: the three tie-net vias back to
the base's places, the spare_logic_19_3/D via 0.135 um along its row back
to the base's place, and the buf_8 output via 5 nm into its pin. In the
first trial the 0.14 um met1 run between the two via pads of
spare_logic_19_3/SCD left a notch on either side, which broke m1.2 (min.
met1 spacing 0.14 um) at (1072.84, 461.03) and (1073.07, 461.03); the
patch over both pads in the second trial closed it. The run in the flow
was eco-apply at 4 threads with the first version, before that notch was
seen, so its route differs from eco-trial-3's, which ran at 8; it was
checked for li1 only (XOR of layer 67/20, no difference).

frozen still fails li1 in every run, with 32 changes, each an mcon via of
a routed net, new or moved within its pin. A DEF comparison of the second
trial with release 1.2 finds 56 mcon vias added and 45 removed on the
routed nets, while the GDS shows li1 unchanged: the check counts a via on
the layers that it joins, so it cannot hold li1 without the mcon vias.
That item stays in signoff/pending with a reason that begins 'tool:', and
make eco-mask-check stands in for it.

4 The step in the flow, signed off on run-19's build
==================================================

``make eco-signoff THREADS=8 SIGNOFF_JOBS=6`` of commit 9c653fb, which has
the step with the met1 patch alone, ran on run-19's build in the project
folder. Its sign-off gave the figures of eco-trial-3 (setup +0.19326 ns,
hold +0.080665 ns, 63.943 mW, 55 nets rerouted, 0 cells added, removed,
resized or moved) and the mask check passed, 45 layers with 0
differences; but the parasitics check failed at all three corners on one
net, spare_sess_0_tie_lo_net, with no or partial parasitics. The moved via
of spare_sess_0_1/SCD and its pin were cut off from the rest of the net:
extraction joins wire pieces only where their points meet, and the patch
met the router's wire in area alone.

Commit 7affe46 adds a met1 run inside the patch from the moved via to the
old via's place. The same make eco-signoff, still running its project
checks, built the ECO database again with it (content stamps), and its
mask check passed, 45 layers with 0 differences. ``signoff run
signoff/dpi_classifier_eco.toml`` on that database then gave::

   SIGNOFF FAIL dpi_classifier_eco (not signed off): 28 passed;
         failed: record; open: frozen, electrical
   power_mw=63.943 setup_slack_ns=0.19326 hold_slack_ns=0.080665

parasitics, drc, lvs, routing and antenna passed. record failed only
because that run was made without --record and the project folder's
runs/signoff.csv held no row of the ECO configuration; frozen (li1, the
tool's count of mcon vias) and electrical (the slew pins of
eco-trial-3) are the two rows of signoff/pending.

5 Not checked
=============

Timing and the electrical limits were not run on these databases; the
moves change the routed wire by at most 0.34 um of met1 on three nets.
