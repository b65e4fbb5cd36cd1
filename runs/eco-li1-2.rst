.. ===========================================================================
.. eco-li1-2.rst: ECO route with the plan nets' wires kept
.. ===========================================================================

=====================================================
eco-li1-2: change 1.2.1 routed with kept wires
=====================================================

1 Cause and method
==================

eco-trial-3 changed the li1 mask at 8 places, all mcon via pads of 5 to
55 nm past a pin: 7 on the spare flops of islands sess_0 and logic_19,
whose tie nets the route laid again because they lost the pins that the
plan took, and 1 on the new output via of buf_8 spare_sess_0_22.
eco-li1-1 found that ``global_route -end_incremental`` removes the wires
of every net that the plan touched.

The trials below added to apply.tcl, in a copy that the flow does not
keep: a plan net keeps its wire cut back to the pins it keeps
(flow/eco/wire_trim.tcl, from eco-li1-1), the cut wire is written again
after the incremental global route, and its guides cover it. Switches
chose which nets keep their wires (those that still reach every pin, or
all) and how the route treats them. Each trial ran apply.tcl alone on
run-19's final database with eco-trial-3's plan at 4 threads, then the
GDS, and XORed li1 (67/20) against 1.2's GDS. Up to four attempts were
allowed, as in eco-apply.

2 Trials
========

=====  ===========  ===============================================  ====================================================
Trial  Kept wires   Route                                            Result
=====  ===========  ===============================================  ====================================================
A      reached (4)  whole block                                      void: the script was edited while it ran (STA-0341)
B      all (22)     whole block                                      routed, 0 markers, 411 s; the router changed 6 of
                                                                     the 22 kept wires, the two tie nets among them, and
                                                                     23 other nets; li1 XOR 12 pads (5 added, 7
                                                                     removed, 0.0357 um2)
C      reached      whole block, vias inside li1 pins                stopped by DRT-1231 on pins outside the plan
                                                                     (_26003_/A, then _26165_/Y): the rule takes
                                                                     access points from pins of untouched nets
D      reached      every other net held as special in the session   56 markers after a first pass of 8 iterations (40
                                                                     shorts, 16 spacing, new routes against held
                                                                     wires), then DRT-0300 (no preferred access point)
E      reached      as D, vias inside li1 pins                       61 markers (42 shorts, 19 spacing), DRT-0300
F      reached      child session from the DEF, others held, vias    first pass: 20 held nets marked, among them the
                    inside pins, marked held nets routed in a        logic_19 tie net, whose spare flop pin D then had
                    second pass (eco-li1-1's route)                  no access point (DRT-1231); the retry reroutes that
                                                                     tie net; stopped with 9 markers left in its second pass
G      all          as F                                             as F, 7 markers left; stopped
H      reached      whole block, kept wires held as special          22 markers after 6 iterations of the second
                                                                     attempt; stopped
J      the logic_19 as H                                             11 markers after 10 iterations of the second
       tie net                                                       attempt; stopped. The sess_0 tie net gains the
                                                                     dead gate's three inputs, so it cannot be held
=====  ===========  ===============================================  ====================================================

3 Findings
==========

* A kept wire left to the router does not stay: the router rips it up
  where a new pin or a new branch comes near, and lays it again (B).
* A held wire blocks the access to the pins that the plan took from it.
  The spare islands' tie nets run along the pins of the spares that they
  tie, and the plan's new nets end on those pins, so the router reports
  shorts and spacing markers there that no iteration clears (D, E, H).
  Releasing the marked nets gives them back to the router, with the tie
  nets among them (F, G). Holding the logic_19 tie net alone still left
  markers at its taken spare pins (J).
* Vias kept inside the li1 pins change the access of every pin, and pins
  of untouched nets then lose their access points (C).

None of the trials was better than eco-trial-3, which stays the best
figure for li1: 8 pads, 0.0153 um2. The next step would be a tie net
that leaves the spare pins as their own branches, laid out in the base
layers, so that a change cuts a branch and no wire runs past a taken
pin; that is a change of the base layers.

4 Not run
=========

No trial was signed off; sign-off's drc, frozen and electrical checks
were not run on any of them. Timing was not run.
