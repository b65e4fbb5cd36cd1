.. ===========================================================================
.. trial-landings.rst: spare output landings on run-22's global route
.. ===========================================================================

=====================================================
trial-landings: spare output landings on run-22
=====================================================

1 Cause and method
==================

Release 1.3 brings every open spare output up to met1 in the base (block
plan, section 7.6.2), so that a later change needs no new mcon via. The
landings were tried on a copy of run-22's global-route database
(5_1_global_route.odb of release 1.2, 575 spares in 25 islands, 600 spare
outputs of which the 25 tie-cell LO outputs are routed), at 4 threads, in
a trial folder (STAGE_DIR).

The reduced trial ran the reservation, a detailed route with
``-droute_end_iter 3`` (iterations 0 to 3, no antenna rounds) and the
landing step, with the places of commit 2365865. The full trial ran
flow/stages/5_detail.tcl of commit 97ffbae unchanged, with every iteration
and the antenna rounds, and then the ECO stage, finish, the GDS and
sign-off's drc, lvs and parasitics checks on that copy, with a copy of
signoff/dpi_classifier.toml whose three file paths point at the trial
folder.

2 Reduced route
===============

The route reached 2,277 violations after iteration 3, against 2,294 in
run-22's own route without landings. Ten markers lay within 0.5 um of a
landing, all met1 spacing between the GCLK landing of the spare clock gate
(sdlclkp_2) and the island's tie net::

   violation type: Metal Spacing
       srcs: obstruction:  net:spare_logic_3_tie_lo_net
       bbox = (241.0050, 583.1550) - (241.1250, 583.3850) on Layer met1

The landing stood 35 nm from the cell's right edge, where the tie net
reaches the next cell's input (islands logic_3, logic_4, logic_9 and
sess_1 touching, logic_5 at 0.44 um). The place is now chosen to keep
0.2 um from every other signal pin of the cell and of its row neighbours,
then half a spacing inside the cell (commit 97ffbae), which moved 480 of
the 575 places. The spare list passed with 600 of 600 outputs landed, and
``make test-spare-landings`` on this database failed as expected on
spare_ahb_10/X.

3 Full route
============

The table below compares the detailed-route stage with run-22's.

==========================  ==========================  ===============================
Figure                      run-22 (no landings)        Full trial (landings)
==========================  ==========================  ===============================
Threads                     8                           4
Places held                 none                        575 (2 s)
Violations by iteration     20,647, 12,872, 12,544,     20,699, 13,016, 12,619, 2,228,
                            2,294, 489, 176, 111, 58,   334, 96, 18, 16, 16, 0
                            15, 15, 10, 0
Detailed route              893 s                       1,298 s
Antenna rounds              65, 16, 3 nets; 2 left      56, 9, 5 nets; 1 left
Router markers at the end   0                           0
Landings written            none                        575 (2 s)
Spare list                  575 outputs without         600 of 600 outputs landed
                            landing (FAIL)
==========================  ==========================  ===============================

The landings add about 4 s to the stage. The route times are not
comparable, because the thread counts differ.

On run-22's final database, every one of the 1,375 spare inputs is on a
routed net and reaches met1: 1,165 through an mcon cut inside the pin's
li1, 185 through a cut that overlaps the pin's edge, and the 25 RESET_B
pins of sdfrtp_1, which have met1 of their own, through no mcon via. This
was counted by a copy of an earlier version of the spare list's landing
test, run on the inputs in the trial folder, which is not part of the flow.

4 DRC and LVS of the full trial
===============================

The full trial's ECO stage was not finished (its second attempt ended
without a database). Its routed database, with the 575 landings, was
therefore taken through finish (fill and final database, 3 threads) and
the GDS without the ECO stage, and sign-off ran its DRC and LVS checks on
that GDS (``signoff run signoff/dpi_classifier.toml --only drc,lvs``):

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 327 s
   PASS  drc          3 of 3 items passed, 583 s
           note: density was not checked

No check of the ECO stage's effect on the landings was made here; the
release run of 1.3 is the first to take landings through that stage.
