.. ===========================================================================
.. eco-li1-4.rst: the last li1 pad of change 1.2.1, by a blocked via place
.. ===========================================================================

=============================================================
eco-li1-4: the last li1 pad of change 1.2.1
=============================================================

1 Cause
=======

In run-20 one new pin via kept its li1 pad past its pin: the mcon via of
net7029 at (1139.650, 627.130) um on the A1 pin of _25674_ (o22ai_4), whose
pad reached 85 nm past the pin's left edge, beyond the li1 step's 60 nm.
The DEF of run-20's ECO database shows why the step could not place it:

* net7029 took A1 as a jumper. It entered the pin at the base's via
  (1141.950, 626.790) and left it at the new via at the pin's far corner,
  from where met2 ran up to _25673_/B at (1140.570, 629.850).
* Around that corner no via fits with its pad inside the pin. A pad inside
  needs the via's centre at x >= 1139.735 um, so its met1 ends at 1139.850
  or beyond; net5312's via at x = 1140.110 has met1 from 1139.950, 0.10 um
  away (m1.2 wants 0.14). The rest of the pin's upper bar lies under
  net5312's met1 (y 627.06 to 627.20), and its lower bar under another
  net's met1 (y 626.72 to 626.86). The 90 nm step of trial L (run-20,
  section 6) failed m1.2 there.

2 Method
========

After the li1 step, a via that no step brings inside its pin ends the
attempt, as a router stop on a pin does (DRT-1231): flow/eco/apply.tcl
writes "cut NET X Y VIA" into the stage's reroute list, and the next
attempt, from release 1.2's database again, reroutes that net with an
obstruction on the via's cut (mcon) at that place, taken out again after
the detailed route. Up to three places are blocked in all; make runs up to
six attempts. A pad still past its pin after that stays and is reported,
and make eco-mask-check fails on it.

3 Trial M
=========

Commit ce34f84's ECO stage (flow/eco/*.tcl as committed) on run-19's
database with run-20's plan (md5 4ed3dfca...), at 8 threads, by the
project's experiment runner (build/exp_M), with the reroute list seeded
with run-20's first-attempt stop (net net3521).

==============================================  ============================
Figure                                          trial M
==============================================  ============================
Attempt 1 (310 s)                               routed; 7 vias moved, 1 pad
                                                not placed (net7029 on
                                                _25674_/A1)
Attempt 2 (330 s)                               net7029 rerouted with its
                                                cut place blocked; router
                                                violations 0; 7 vias moved,
                                                0 pads not placed
net7029 at _25674_/A1                           the base's via (1141.950,
                                                626.790) alone; _25673_/B
                                                reached on met2 at x =
                                                1142.410
Nets rerouted / changed by the router           39 / 43
GDS XOR, li1 (layer 67/20)                      0 differences
eco-mask-check (45 layers outside mcon..met4)   PASS, 0 differ
==============================================  ============================

The database, DEF, netlist and GDS of trial M were then signed off with
the ECO configuration (``signoff run signoff/dpi_classifier_eco.toml -j
10``, 13:07 to 13:24): SIGNOFF OPEN, 29 passed, open frozen (li1, the
'tool:' row) and electrical (its row); routing, drc, lvs, antenna and
parasitics pass.

==============================================  ============  ============
Sign-off figure                                 run-20        trial M
==============================================  ============  ============
Verdict                                         FAIL, 26      OPEN, 29
                                                passed        passed
parasitics                                      FAIL (tie     PASS
                                                net)
setup_slack_ns (ss, func)                       0.19496       0.194957
hold_slack_ns (ff)                              0.080613      0.080613
power_mw (tt, workload)                         63.9436       63.943642
ir_drop_pct                                     0.170         0.170
Slew at ss / tt, worst                          15 / 3,       15 / 3,
                                                1.401 ns      1.401 ns
cells added/removed/resized/moved               0/0/0/0       0/0/0/0
nets_rerouted                                   83            83
frozen li1                                      42 changes    42 changes
==============================================  ============  ============

Run-20's database was built by 9c653fb, without the met1 run of 7affe46,
hence its parasitics failure.

4 The 'tool:' row tried again
=============================

With signoff 1.6d, ``signoff run signoff/dpi_classifier_eco.toml --only
frozen`` on run-20's databases (its clone) again failed layer/li1 with 42
changes, each an L1M1_PR_MR via of a routed net (the first five on
_01970_, _12988_, _15933_, _16025_ and _16033_), while base_layers, pins,
outline, via4 and met5 passed with 0 changes. Trial M, whose GDS li1
equals release 1.2's, gave the same 42. The row stays.
