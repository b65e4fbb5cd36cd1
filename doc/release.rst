.. ===========================================================================
.. release.rst: change 1.2.1 of dpi_classifier, not released
.. ===========================================================================

==================================================
dpi_classifier: Change 1.2.1 (not released)
==================================================

1 Identity
==========

Change 1.2.1 is release 1.2 with one functional change made in the metal
layers on its spare cells. It is not released. Its release run, run-20
(runs/run-20.rst), ran on a clean checkout of commit 9c653fb with nothing
moved while it ran, every OpenROAD stage on 8 threads::

   make signoff THREADS=8 SIGNOFF_JOBS=8

The one ``make signoff`` rebuilt release 1.2's layout from rtl/, tb/,
constraints/ and the flow as they stand in 1.2 and signed it off with the
level's own configuration: SIGNOFF PASS, 28 checks, with run-19's figures
to the last digit and byte-identical databases. It then made the change
on that final database and signed it off with the change's configuration
(signoff/dpi_classifier_eco.toml)::

   SIGNOFF FAIL dpi_classifier_eco (not signed off): 26 passed;
         failed: parasitics; open: frozen, electrical
   power_mw=63.944 setup_slack_ns=0.19496 hold_slack_ns=0.080613

The project's mask check failed on one li1 pad. ``signoff run ... --release``
was not run, since sign-off had failed. Three faults of the ECO flow
caused the failures; two are mended after run-20 (section 6), and a
release run follows once the last li1 pad is routed inside its pin.

Release 1.2 (commit 2c87a34, run-18, with run-19 its one-commit rebuild)
stays the released layout. It, 1.1 (commit 2c74cd6, run-14) and 1.0
(commit a1cddc0, run-9) are rebuilt from clean checkouts of their commits;
their release notes are this file as of commits 7cac8f0, 473787d and
ec55cf2.

2 The defect
============

The interface specification (sections 3.2 and 6.4) says that a walk never
sees a mix of a node's old and new 64 bits. In release 1.2 the AHB slave
wrote a staged rule low word alone once 16 hclk cycles had passed, or
ahead of an access to another entry, and wrote a rule high word to an
entry with no staged low word alone.

Failing case: firmware writes node N's low word (lo, hi) and is
interrupted for more than 16 hclk cycles before it writes the high word
(child, access, vmax). From the timed write of the low word until the high
word lands, walks use the new interval with the old access bits and value
bound, a rule that neither the old nor the new table holds. The same
happens at once if firmware writes the high word first or interleaves two
entries. Traffic then passes or drops by a rule that firmware never wrote.

Seven new bench cases show it: half_written, high_first, interleaved,
between_pair, unpaired_low, staged_reset and write_across_reset fail on
the RTL of release 1.2 and pass on the patched RTL (``make eco-cases``),
and the gate-level bench passes them on the final netlist of 1.2.1. Two
more cases state rules that 1.2 already followed: low_above_high (the walk
direction at a node with lo > hi) and session_words.

3 The change
============

A rule low word stays staged until its high word comes, another low word
replaces it, or a reset clears it; only then, with the high word, does the
64-bit node reach the macro. A rule high word to an entry with no staged
low word is answered ERROR and writes nothing. Every other order and its
outcome at the ports, the restated hreadyout bounds, the walk direction at
lo > hi and the meaning of ERROR across a core reset are in the interface
specification (sections 3.2, 6.3, 6.4 and 8). The session table keeps its
staging. What firmware must do differently is in the integration notes
(section 9.1).

The RTL, reference model and bench change is ``eco/node_pair.patch``,
which make applies to a copy (``make eco-source``); rtl/ and tb/ stay
those of 1.2, so that make still rebuilds the 1.2 database. Its effect on
the layout netlist: 116 flops of the AHB slave and bridge change their
next state, no flop is added, and six patch points carry the change on 14
spare gates in two islands (block specification, section 7.6.1). The
planner (``make eco-plan``) proves each patch with ABC, the ECO stage
(``make eco-apply``, flow/eco/apply.tcl) connects it on the 1.2 database
and routes the touched nets on met1 to met4, and sign-off's equivalence
check compares the routed netlist with the patched RTL's synthesis. One
gate, _29892_, is left in place with its output cut and its inputs tied.

4 Masks
=======

The frozen check of run-20 against the rebuilt 1.2 final database: 0
cells added, removed, resized or moved, the cells, fill cells, pins and
outline unchanged, via4 and met5 unchanged, 83 nets rerouted. Its li1
item fails with 42 changes, the mcon vias of the routed nets, new or
moved within their pins: the check counts a via on the layers that it
joins, so it cannot hold li1 without holding the mcon vias. The GDS XOR of
``make eco-mask-check``, which compares li1 and every other layer outside
mcon to met4 with release 1.2, found one difference in run-20: 0.0145 um2
of li1 at (1139.565, 627.045) to (1139.650, 627.215) um, the pad of a new
via of net7029 85 nm past the A1 pin of _25674_.

A chip that takes the change cuts new masks for mcon, met1, via, met2,
via2, met3, via3 and met4, and, as built by run-20, li1 as well.

An mcon via's li1 pad is the size of its cut, and a pad that the router
sets at a pin's end can stick out of the pin. The ECO route lays the
touched nets again, and the router puts some of their pin vias elsewhere.
The ECO stage therefore moves each routed pin via whose pad lies past its
pin back to the base's place on that pin, or by the smallest step inside
the pin (flow/eco/li1_pads.tcl, block specification, section 7.6.1). In
run-20 it moved 7 vias and could not place the one above, whose step
exceeded its 60 nm.

5 Results against release 1.2
=============================

=============================================  ====================  ==========================
Figure                                         Release 1.2 (run-19)  Change 1.2.1 (run-20)
=============================================  ====================  ==========================
Setup at ss, func (at least +0.172 ns)         +0.19244 ns           +0.19496 ns
Worst path through the change, ss, func        none                  +8.878 ns (op_entry[0] to
                                                                     u_request_sync.d, hclk)
Hold at ff (at least +0.050 ns)                +0.080587 ns          +0.080613 ns; +0.532 ns
                                                                     through the change
Power at tt, workload (at most 1.2's plus      63.9419 mW            63.9436 mW; the spares
the used spares)                                                     draw 0.0012 mW: 0.0005 mW
                                                                     over
Slew pins at ss / tt / ff, capacitance         0 / 0 / 0, none       15 / 3 / 0, none (missed)
IR drop (at most 1%)                           0.170%                0.170%
Final-netlist bench figures                    18, 2, 14, 5.995      18, 2, 14, 5.995
Cells added, removed, resized, moved                                 0, 0, 0, 0
Nets rerouted (frozen); other nets moved                             83; 43
Spare gates used; left                                               15 (10 sess_0, 5
                                                                     logic_19); 535 of 550
li1 and other layers outside mcon to met4                            li1 at one pad
Clock targets of the final database            pass                  pass
Outline, pins, port budgets (view check)       pass                  pass
DRC, LVS, antenna, routing, equiv, rtl,        pass                  pass
gatesim, IR
Parasitics                                     pass                  fail on one tie net
=============================================  ====================  ==========================

The worst-path figures through the change are the flow's own extraction
(reports/eco_timing.rpt). The setup slack of the walk loop
(rule_capture[24] to read_walk[11]), a path that the change does not
touch, rose by 2.5 ps: its capture clock runs through the session
registers' tap net clkbuf_2_3__f_clk_tap_session_registers_net, which the
router moved, and whose load grew by 1.6 fF, so the capture edge came
about 2 ps later (the flow's extraction of run-20's database read against
run-19's). Power rose by 0.0017 mW: 0.0012 mW in the used spares, the rest
in the switching of the rerouted nets' wires.

6 Targets missed and the failed checks
======================================

* Slew: 15 pins at ss and 3 at tt over the 0.75 ns limit, in both
  modes, worst 1.401 ns at spare_sess_0_17/A2 at ss (run-20; eco-trial-3
  1.444 ns); no capacitance or fanout miss. The pins are on four nets of the patch, _01970_
  (o221ai_1), _12988_ (nand3_1), _12241_ (nand2_1) and _15933_ (inv_1),
  x1 drivers of the AHB slave whose nearest island with free gates, sess_0,
  lies 112 to 230 um away, with no stronger copy of the signal on the way.
  Three attempts were made: the touched nets guided along the spanning tree
  of their pins, the patches placed and repaired by their predicted load
  (buffered or inverted copies of overloaded inputs, a spare buffer on the
  patch's loads), and three variants of the planner's search
  (runs/eco-electrical-1.rst, eco-trial-3.rst). Timing passes on these
  nets. An island nearer to the AHB slave's staging logic, which is a
  change of the base layers, or patch points whose literals have stronger
  drivers, would be the next step.
* Power: 0.0005 mW over the bound of 1.2's figure plus the used spares'
  draw, from the rerouted nets' wiring (section 5).
* Parasitics (failed): spare_sess_0_tie_lo_net had no or partial
  parasitics at all three corners. The li1 pad step joined the moved via
  of spare_sess_0_1/SCD to the router's wire by a met1 patch over both
  via pads; the GDS is connected there (LVS passes), but extraction joins
  wire pieces only where their points meet. After run-20 a met1 run inside
  the patch joins them (commit 7affe46).
* li1 (failed in the mask check): one new via 85 nm past its pin, beyond
  the step's 60 nm. A step of up to 170 nm, tried after run-20, brought
  that via's met1 within spacing of net5312, so the step stays at 60 nm
  and this pad stays open. Before the
  step, the route alone changed li1 at 8 pads (eco-trial-3); a route with
  every other net held (eco-li1-1) and routes that keep the touched nets'
  wires (eco-li1-2) did no better; the step closed it on eco-trial-3's
  plan (eco-li1-3).
* The plan: the planner's search stopped on a wall-clock limit of 2 s, so
  run-20 planned patch 5 on other nets than eco-trial-3 (_16050_ through
  two inv_2, 15 spare gates) from the same inputs. After run-20 the search
  is bounded by its counts alone, and gives run-20's plan.

Trial L after run-20 (runs/run-20.rst, section 6) ran the mended
planner and pad step, with steps up to 170 nm, on run-19's build: mask
check 0 differences, parasitics passed, and routing and drc failed on
met1 spacing at the one via moved by 90 nm. The step is back at 60 nm, so
that pad stays open until the connection is routed to end inside the
pin.

7 Checks skipped, waived or estimated
=====================================

Those of release 1.2 stand for the base (this file as of commit 7cac8f0,
section 5). For the change:

* frozen is the judge of the base layers and the held layers; the project
  writes no comparison of its own for them. Its layers table names the
  layers that must not change (li1, via4, met5), since the check holds the
  layers it names; the change request listed the layers that may change.
  Its li1 item cannot pass for a change that connects a spare pin, since
  it counts each new mcon via on li1; that item stands in signoff/pending
  with a reason that begins 'tool:', and make eco-mask-check (GDS XOR)
  stands in for it.
* The planner's own proof compares next-state and output functions in
  functional mode with flops matched by name; sign-off's equiv and rtl
  checks are the judges.
* The change adds no flop, so no clock leaf and no scan chain changes, and
  the scan shift check runs on the eight chains of 1.2.
* The clock targets of the routed database before 1.2's ECO stage stay
  missed as in 1.2 (clk skew 0.746 / 0.438 / 0.276 ns, runs/run-17.rst,
  section 3); those of the final database pass.
* The release bars (``signoff run --release``) were not run on run-20,
  since its sign-off had failed; they require every check to pass and
  nothing to be open.

8 Contents
==========

The sources are those of release 1.2 plus ``eco/node_pair.patch``, the ECO
stage (flow/eco/, mk/eco*.mk) and the change's sign-off configuration. The
layout and its views are rebuilt by ``make signoff`` (or ``make eco-views``
after ``make eco-apply``) into build/dpi_classifier_eco/views/: GDS,
abstract LEF, LVS netlist, Liberty and SPEF for each corner, SDC for each
mode, the spare list and the spare-use list (each spare's state, output
net, loads and inputs). The outline, pins and port budgets are those of
1.2, and the views pass the project's view check in run-20.

9 Known limitations
===================

Those of release 1.2 stand (this file as of commit 7cac8f0, section 6),
with these for the change:

* The missed slew and power targets of section 6.
* The ECO route rips up whole touched nets, and the router moved 43
  other nets in run-20, clock nets among them; the clock targets of the
  final database still pass.
* The planner's load model (0.21 fF per um, 1.1 times the spanning tree)
  was fitted on this design's first trial, and the planner cannot share
  logic between patch points: patches 4 to 6 each rebuild the
  unpaired-high-word term.
* After the plan, net _16062_ has neither driver nor load.
* 535 of the 550 spare gates and flops other than the tie cells are left;
  sess_0 has 12 of its 22 cells left, logic_19 17.
