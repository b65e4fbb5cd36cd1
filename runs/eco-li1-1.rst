.. ===========================================================================
.. eco-li1-1.rst: ECO route with the other nets held
.. ===========================================================================

===================================================
eco-li1-1: change 1.2.1 routed with held neighbours
===================================================

1 Run
=====

The plan was made again on the release 1.2 base build (``make eco-plan``,
6 patch points, 10 spare gates, 1 dead gate, 33 nets). Each trial then ran
the ECO chain at 4 threads::

   make eco-apply eco-gds eco-mask-check THREADS=4

The first trial routed the changed nets with the other nets held. The
second also kept the wires of the antenna buffer's nets and let the second
pass release neighbours that an earlier pass had routed. The held-net
route was tried outside the flow and is not in it: it added no li1 pad
past a pin, but it removed 24 (eco-trial-1: 9 added, 6 removed), for the
cause in section 3, and it was not run together with the spanning-tree
guides of eco-trial-3. Sign-off's frozen, drc, routing and antenna checks ran on
the second trial's database::

   signoff run signoff/dpi_classifier_eco.toml --only frozen,drc,routing,antenna \
       --out build/signoff/li1_trial -j 4

2 Method
========

In these trials apply.tcl did not route the whole block. Each route was a
child session that read the DEF of the patched
database, turns every net that it does not route into special wiring of
the same shapes, and routed the rest with pin vias held inside the li1
pin shapes (``-via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1``).
The guides came from the incremental global route of the parent session,
and the wires were written back opcode by opcode.

A net of the plan keeps its wire. The branches that end on a pin it lost
are cut back to the rest of the tree, and the router adds the new pins. A
first pass stops after 8 iterations. A held net that its markers name is
routed with the changed nets in a second, full pass, because a held wire
over a new pin can leave a marker that no iteration clears (the first
trial's buffer pass ended with 2 such markers, and a run without the
iteration limit took 948 s for the 33 nets).

3 Results
=========

The route and mask figures of each run are listed below. eco-trial-1 is
the earlier trial on run-19's database (``runs/eco-trial-1.rst``).

=====================================  ============  ===========  ===========
Figure                                 eco-trial-1   held, 1st    held, 2nd
=====================================  ============  ===========  ===========
li1 pads added past a pin (XOR)        9             0            0
li1 pads removed (XOR)                 6             24           24
li1 XOR area                           0.0545 um2    0.0538 um2   0.0538 um2
Nets rerouted (report)                 33            43           43
Other nets changed by the router       13            0            0
Router markers                         0             2            0
Antenna nets                           1             0            0
Attempts of eco-apply                  2             1            1
eco-apply time                         545 s (2nd)   695 s        789 s
=====================================  ============  ===========  ===========

The 43 nets are the 33 of the plan, the new antenna net and 9 held nets
released by the first pass. 60 wire pieces were cut from the plan's nets.
The 24 removed pads sit on these nets.

========================================  =====
Net                                       Pads
========================================  =====
spare_sess_0_tie_lo_net                   6
spare_sess_1_tie_lo_net                   6
spare_logic_10_tie_lo_net                 6
u_ahb_bridge.xfer_wdata[0], [27]          2
_16094_, _01970_, _12241_, stage_valid    4
========================================  =====

A comparison of the DEF routes shows that most of a kept wire is laid
again (spare_logic_10_tie_lo_net kept 94 of 129 elements, _15933_ 11 of
35), so the base vias of untouched pins move into the pins and their old
pads leave the li1 mask. spare_logic_10_tie_lo_net lost one branch only
and needed no new connection. A third trial, stopped in its second pass,
showed the cause: the route sessions received every plan net without a
wire, the five nets whose trimmed wires reach all their pins included.
``global_route -end_incremental`` therefore removes the wires of the nets
that the plan touched, and the trimmed wires never reach the router.

4 Sign-off
==========

The four checks on the second trial's database gave these verdicts.

=======  =======================================================
Check    Result
=======  =======================================================
antenna  pass
routing  pass (6 of 6 items)
frozen   5 of 6 items pass, li1 fails with 36 changes
drc      pass (3 of 3 items, 982 s)
=======  =======================================================

The frozen li1 changes are the mcon vias of the routed nets, new ones
inside the pins among them (``_00082_``, L1M1_PR_MR new at 1191.63,
583.32). base_layers, pins, outline, via4 and met5 passed.

5 Not checked and open
======================

The li1 mask is not yet that of release 1.2, so ``make eco-mask-check``
fails. The trimmed wires must be written again after
``global_route -end_incremental``. A net whose kept wire then reaches
every pin that it still has needs no route (stage_valid, net4572,
net6801 and the sess_1 and logic_10 tie nets). The trial's apply.tcl already left
such nets out of the route in the last form of the trial, which only
helps once the wires are written again. The new pins of a net whose wire is kept could be routed to that
wire held as special wiring, so that no base via moves. Neither was run.

The route markers in ``eco_drc.rpt`` come from the last session only.
Each session checks its own nets against every held shape, and sign-off's
DRC is the check of the whole layout. Timing and the electrical limits of
the new routes were not run.
