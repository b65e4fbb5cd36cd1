.. ===========================================================================
.. release.rst: release 1.2.1 of dpi_classifier, not signed off
.. ===========================================================================

===================================================
dpi_classifier: Release 1.2.1 (not signed off)
===================================================

1 Identity
==========

Release 1.2.1 is commit 5ff613f: release 1.2 with one functional change
made in the metal layers on its spare cells. Its release run, run-22
(runs/run-22.rst), ran on a clean checkout of commit 5ff613f with nothing
moved while it ran, every OpenROAD stage on 8 threads::

   make signoff THREADS=8 SIGNOFF_JOBS=8

The one ``make signoff`` rebuilt release 1.2's layout from rtl/, tb/,
constraints/ and the flow as they stand in 1.2 and signed it off with the
level's own configuration: SIGNOFF PASS, 28 checks, with run-19's figures
to the last digit and byte-identical databases. It then made the change
on that final database and signed it off with the change's configuration
(signoff/dpi_classifier_eco.toml)::

   SIGNOFF OPEN dpi_classifier_eco (not signed off): 27 passed; open:
         frozen, electrical
   power_mw=63.944 setup_slack_ns=0.194957 hold_slack_ns=0.080613

The two open items are the two rows of signoff/pending: frozen's li1 item,
which the check cannot pass for any change that connects a spare pin (a
row that begins 'tool:'; the project's mask check stands in and found 0
differences), and the slew limit, missed after three attempts (section
6). Every project check on the change passed. ``signoff run
signoff/dpi_classifier_eco.toml --release`` on the same clone ended
SIGNOFF FAIL: 28 checks passed, and frozen and electrical failed, since
the release bars admit no open row. The run
before, run-21 (commit ce34f84), ended the same way on another plan
(section 6), and its release bars failed on the two rows alone.

Release 1.2.1 is therefore not signed off. It is released with these two
items open: the slew limit was missed after three attempts, with its best
figure and what limits it in section 6, and frozen's li1 item is a fault
of the check, for which the mask check stands in. frozen was run once
more with signoff 1.6d on run-22's databases (``signoff run --only
frozen``) and counted the same 42 mcon vias. Release 1.2 (commit
2c87a34, run-18, with run-19 its one-commit rebuild) stays the last
signed-off layout.
It, 1.1 (commit 2c74cd6, run-14) and 1.0 (commit a1cddc0, run-9) are
rebuilt from clean checkouts of their commits; their release notes are
this file as of commits 7cac8f0, 473787d and ec55cf2.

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
next state, no flop is added, and six patch points carry the change on 15
spare gates in two islands (block specification, section 7.6.1). The
planner (``make eco-plan``) proves each patch with ABC, the ECO stage
(``make eco-apply``, flow/eco/apply.tcl) connects it on the 1.2 database
and routes the touched nets on met1 to met4, and sign-off's equivalence
check compares the routed netlist with the patched RTL's synthesis. One
gate, _29892_, is left in place with its output cut and its inputs tied.

4 Masks
=======

The frozen check of run-22 against the rebuilt 1.2 final database: 0
cells added, removed, resized or moved, the cells, fill cells, pins and
outline unchanged, via4 and met5 unchanged, 83 nets rerouted. Its li1
item fails with 42 changes, the mcon vias of the routed nets, new or
moved within their pins: the check counts a via on the layers that it
joins, so it cannot hold li1 without holding the mcon vias. The GDS XOR of
``make eco-mask-check``, which compares li1 and every other layer outside
mcon to met4 with release 1.2, found no difference on any of its 45
layers in run-22 (and in run-21).

A chip that takes the change cuts new masks for mcon, met1, via, met2,
via2, met3, via3 and met4 only.

An mcon via's li1 pad is the size of its cut, and a pad that the router
sets at a pin's end can stick out of the pin. The ECO route lays the
touched nets again, and the router puts some of their pin vias elsewhere.
The ECO stage therefore moves each routed pin via whose pad lies past its
pin back to the base's place on that pin, or by the smallest step of up to
60 nm inside the pin (flow/eco/li1_pads.tcl, block specification, section
7.6.1). A via that no step can place, where the router took the pin as a
jumper (net7029 on _25674_/A1), ends the attempt, and the next attempt
routes that net again with the via's cut place blocked
(runs/eco-li1-4.rst). In run-22 the step moved 7 vias, in the attempt
after net7029 was routed again so.

5 Results against release 1.2
=============================

=============================================  ====================  ==========================
Figure                                         Release 1.2 (run-19)  Release 1.2.1 (run-22)
=============================================  ====================  ==========================
Setup at ss, func (at least +0.172 ns)         +0.192436 ns          +0.194957 ns
Worst path through the change, ss, func        none                  +8.878 ns (op_entry[0] to
                                                                     u_request_sync.d, hclk)
Hold at ff (at least +0.050 ns)                +0.080587 ns          +0.080613 ns; +0.532 ns
                                                                     through the change
Power at tt, workload (at most 1.2's plus      63.9419 mW            63.9436 mW; the spare
the used spares)                                                     cells draw 0.0012 mW:
                                                                     0.0006 mW over
Slew pins at ss / tt / ff, capacitance         0 / 0 / 0, none       15 / 3 / 0, none (missed)
IR drop (at most 1%)                           0.170%                0.170%
Final-netlist bench figures                    18, 2, 14, 5.995      18, 2, 14, 5.995
Cells added, removed, resized, moved                                 0, 0, 0, 0
Nets rerouted (frozen); other nets moved                             83; 43
Spare gates used; left                                               15 (10 sess_0, 5
                                                                     logic_19); 535 of 550
li1 and other layers outside mcon to met4                            0 differences
Clock targets of the final database            pass                  pass
Outline, pins, port budgets (view check)       pass                  pass
DRC, LVS, antenna, routing, parasitics,        pass                  pass
equiv, rtl, gatesim, IR
=============================================  ====================  ==========================

The worst-path figures through the change are the flow's own extraction
(reports/eco_timing.rpt). The setup slack of the walk loop
(rule_capture[24] to read_walk[11]), a path that the change does not
touch, rose by 2.5 ps: its capture clock runs through the session
registers' tap net clkbuf_2_3__f_clk_tap_session_registers_net, which the
router moved, and whose load grew by 1.6 fF, so the capture edge came
about 2 ps later (the flow's extraction of run-20's database read against
run-19's; run-22's router moved that net too, and its setup figure equals
run-20's to the last digit). With run-21's plan, whose router
left that net alone, the rise was 0.8 ps, from 1 fF more on the session
tap nets from their neighbours. Power rose by 0.0017 mW: 0.0012 mW in the
spare cells and 0.0006 mW in the other cells, where clock buffers on nets
that the router moved, or moved beside, rose by 0.0013 mW and the drivers
of three nets that now also feed used spares by 0.0006 mW, and the rest
fell by 0.0013 mW (runs/run-22.rst, section 5).

6 Targets missed
================

* Slew: 15 pins at ss and 3 at tt over the 0.75 ns limit, in both
  modes, worst 1.401 ns at spare_sess_0_17/A2 at ss (run-22; 1.444 ns
  with run-21's plan); no capacitance or fanout miss. The pins are on four
  nets of the patch, _01970_ (o221ai_1), _12988_ (nand3_1), _12241_
  (nand2_1) and _15933_ (inv_1), x1 drivers of the AHB slave whose nearest
  island with free gates, sess_0, lies 112 to 230 um away, with no
  stronger copy of the signal on the way. Three attempts were made: the
  touched nets guided along the spanning tree of their pins, the patches
  placed and repaired by their predicted load (buffered or inverted copies
  of overloaded inputs, a spare buffer on the patch's loads), and three
  variants of the planner's search (runs/eco-electrical-1.rst,
  eco-trial-3.rst). Timing passes on these nets. An island nearer to the
  AHB slave's staging logic, which is a change of the base layers, or
  patch points whose literals have stronger drivers, would be the next
  step. Routes moved up to met3 and met4 would not mend _01970_: in
  run-22 its wire is 70% on met3 at 0.236 fF per um, and its o221ai_1
  would need under about 0.09 (runs/eco-electrical-2.rst).
* Power: 0.0006 mW over 1.2's figure plus the spare cells' own power
  (section 5), most of it in clock buffers on nets that the router moved;
  run-21's plan, whose router moved 16 nets, was 0.0001 mW over.

Found by run-21 and mended after it: the planner listed each net's
buffered and inverted copies from a Python set, whose order follows the
interpreter's string hashing, and its load repair kept the first of two
equal options; run-21 so planned patch 5 on net5064 (14 spare gates) where
run-20 took _16050_ through two inv_2 (15). Commit 5ff613f lists them in
sorted order (runs/run-21.rst, sections 5 and 7), and run-22 took run-20's
plan with it; its ECO database is byte-identical to trial M's
(runs/eco-li1-4.rst).

Earlier release runs: run-20 (commit 9c653fb) failed parasitics on one
tie net and the mask check on one li1 pad; both are mended (runs/run-20.rst,
runs/eco-li1-3.rst and eco-li1-4.rst).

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
  stands in for it. Tried again with signoff 1.6d, it counts the same
  (runs/eco-li1-4.rst, section 4), and so it did once more on run-22's
  databases (42 mcon vias).
* The planner's own proof compares next-state and output functions in
  functional mode with flops matched by name; sign-off's equiv and rtl
  checks are the judges.
* The change adds no flop, so no clock leaf and no scan chain changes, and
  the scan shift check runs on the eight chains of 1.2.
* The clock targets of the routed database before 1.2's ECO stage stay
  missed as in 1.2 (clk skew 0.746 / 0.438 / 0.276 ns, runs/run-17.rst,
  section 3); those of the final database pass.
* The release bars (``signoff run --release``) ran on run-22's clone and
  failed on the two open items alone, frozen (li1) and electrical (slew);
  every other check passed, and record compared 19 figures with run-22's
  runs/signoff.csv. On run-21's clone they failed the same way.

8 Contents
==========

The sources are those of release 1.2 plus ``eco/node_pair.patch``, the ECO
stage (flow/eco/, mk/eco*.mk) and the change's sign-off configuration. The
layout and its views are rebuilt by ``make signoff`` (or ``make eco-views``
after ``make eco-apply``) into build/dpi_classifier_eco/views/: GDS,
abstract LEF, LVS netlist, Liberty and SPEF for each corner, SDC for each
mode, the spare list and the spare-use list (each spare's state, output
net, loads and inputs). The outline, pins and port budgets are those of
1.2, and the views pass the project's view check in run-22.

9 Known limitations
===================

Those of release 1.2 stand (this file as of commit 7cac8f0, section 6),
with these for the change:

* The missed slew and power targets of section 6.
* The ECO route rips up whole touched nets, and the router moved 43
  other nets in run-22 (16 with run-21's plan), clock nets among them; the
  clock targets of the final database still pass.
* The planner's load model (0.21 fF per um, 1.1 times the spanning tree)
  was fitted on this design's first trial, and the planner cannot share
  logic between patch points: patches 4 to 6 each rebuild the
  unpaired-high-word term.
* After the plan, net _16062_ has neither driver nor load.
* 535 of the 550 spare gates and flops other than the tie cells are left;
  sess_0 has 12 of its 22 cells left, logic_19 17.
