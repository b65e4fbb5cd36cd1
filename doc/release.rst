.. ===========================================================================
.. release.rst: release 1.3 of dpi_classifier, not released
.. ===========================================================================

=====================================================
dpi_classifier: Release 1.3 (not released)
=====================================================

1 Identity
==========

Release 1.3 builds every layer again from its own sources. It holds the
function of release 1.2.1, which was a metal-only change of release 1.2,
now in the RTL, and it keeps the 75 MHz clock, the outline, the pins and
the port budgets of release 1.2. It is not released: no release run of its
sources has passed. Each ran on a clean checkout of one commit, with
nothing moved while it ran, every OpenROAD stage on 8 threads::

   make signoff THREADS=8 SIGNOFF_JOBS=8

======  =======  =============================================================
Run     Commit   Result
======  =======  =============================================================
run-23  18e4950  stopped at the first global route (GRT-0116, 6 overflowing
                 places at the pin edge of u_sess_b1_hi)
run-24  3d50936  views stopped on the spare list (the ECO stage dropped the
                 landings); sign-off of its final database SIGNOFF FAIL on
                 slack (-0.126 ns, AHB input to read data), clocks (hclk
                 register slew at tt) and record
run-25  f0108e6  stopped in the global-route repair (DPL-0036)
run-26  10565c4  stopped in the global-route repair (DPL-0036)
run-27  03f9953  stopped in round 3 of the ECO stage (GRT-0116) after
                 setup +0.047 ns and clk skew 0.424 ns in round 2
======  =======  =============================================================

Release 1.2 (commit 2c87a34) stays the last signed-off layout, and
release 1.2.1 (commit 5ff613f) the last release.

2 Changes from release 1.2
==========================

Function (interface specification, sections 3.2, 6.3, 6.4 and 8;
firmware in the integration notes, section 9.1). In release 1.2 the AHB
slave wrote a staged rule-table low word to the macro alone once 16 hclk
cycles had passed since it was staged, and also ahead of an access to
another table entry. A rule high word to an entry with no staged low word
was written alone with an OKAY response, and a low word to another entry
first wrote a staged rule word alone. Walks could therefore use a node
with a new interval and old access bits and value bound, a rule that
firmware never wrote, when firmware paused between the two words, wrote
the high word first or interleaved two entries. Release 1.3, as release
1.2.1, holds a rule low word until its high word, another low word or a
reset, answers an unpaired rule high word with ERROR after exactly 2 hclk
cycles and writes nothing, and drops a staged rule word at once when a low
word to another entry arrives. Session words are staged alike in both
releases. Two rules that release 1.2 already followed are now stated: the
walk direction at a node with lo > hi, and ERROR across a core reset as an
unknown outcome. The RTL of rtl/ahb_slave.sv, the reference model and the
bench are those that release 1.2.1 applied as a patch (md5 b138defa...,
84837f1c... and 018cbf77..., commit 5992142), and the bench has since
gained the steps that kill the mutants of two further draws.

Layout (block specification, sections 7.5 and 7.6):

* Clock gates get taps by group along the channel, grouped by their
  registers' x, and a region's registers get a tap for each bin of at most
  550 um, each tap on the trunk segment that passes there. In release 1.2
  the session cluster's gate tap fed the rule walker's context gates
  about 400 um away and the routed clk skew came to the ECO stage at
  0.746 ns at ss.
* The spare islands are placed so that every design cell outside the
  macro gaps lies within 190 um (Manhattan) of an island holding a free
  gate of each family, the longest net that an x1 gate of the families
  drives within 0.75 ns at ss with two spare inputs. Islands carry x2 and
  x4 gates, buf_4 and buf_8.
* Every spare output carries an mcon via and a met1 landing on a net of
  its own, so that a later metal-only change adds no via on li1 at a
  spare, and the spare list counts the landings.
* The first global route may take up to 100 rounds to clear overflow, and
  the repair on the global route splits wires at 1,000 um instead of 700.

The change configuration of release 1.2.1 and its two pending rows have
left the tree with the patch. The ECO stage's scripts stay for the next
metal-only change, with the change named by ECO_PATCH and ECO_CONFIG.

3 Contents
==========

The repository holds the sources; the layout and its views are rebuilt
from them by ``make handoff`` (or ``make signoff``) into
build/dpi_classifier/views/ and are not committed.

==================  ==============================================================
Item                Content
==================  ==============================================================
RTL                 rtl/, with the node-pair change of release 1.2.1
Constraints         constraints/: functional and shift-mode SDC with the port
                    budgets of the interface specification
Flow                flow/, mk/, Makefile: synthesis to GDS, ECO stage, views,
                    metal-only change scripts
Sign-off            signoff/: the locked limits and the sign-off configuration
Bench and models    tb/, model/, tests/: bench, reference model, Murphi
                    models, the project's own checks and their failing cases
GDS                 dpi_classifier.gds, full layout with the SRAM macros
Abstract LEF        dpi_classifier.lef: outline, signal pins, met5 supply pins,
                    blockage on li1 to met4
Netlist             dpi_classifier.v, with supply pins, as compared by LVS
Liberty             dpi_classifier_{slow,typ,fast}.lib, one session a corner
SPEF                dpi_classifier_{slow,typ,fast}.spef
SDC                 dpi_classifier_func.sdc, dpi_classifier_shift.sdc
Spare list          dpi_classifier_spares.csv: instance, master, island, place,
                    outputs and landings
Documents           interface specification, block specification, integration
                    notes with the generated pin table, bank map, design
                    review, model checking, this note
==================  ==============================================================

The outline, the pins and the port budgets are those of release 1.2. No
view of release 1.3 has passed the view check yet.

4 Results so far
================

The figures of each run are in its record. In short, on release 1.3's
placement (run-23 to run-27, whose synthesis, placement and clock-stage
databases repeat where their inputs do):

* Bench figures on the RTL: latency 18 cycles, tree step 2, turnaround 14,
  5.995 cycles per verdict (the sign-off tool's bench in run-24).
* Spares: 600 cells in 70 islands (10 full), 2.49% of the 24,103 design
  cells at placement, every design cell outside the macro gaps within
  181.4 um of an island (bound 190 um); 162 cells in the macro gaps, the
  farthest 284.6 um away.
* Clock before the ECO stage, run-24: clk skew 0.521 / 0.316 / 0.203 ns
  at ss / tt / ff (plan 7.5: 0.45 / 0.28 / 0.20; release 1.2: 0.746 /
  0.438 / 0.276).
* run-24's final database: DRC, LVS, antenna, routing, parasitics,
  electrical, IR, equivalence and the gate-level bench passed; setup
  -0.126 ns at ss, hold +0.081 ns, 64.73 mW at tt.

5 Open items
============

* No release run has passed (section 1).
* Setup of the AHB input paths to the read-data registers (run-24), the
  routed clk skew before the ECO stage, the ECO stage's delay stages and
  slew pins, its congested third round (run-27), and power over 63.82 mW
  plus the spares' own power: the README gives their causes as found so
  far.
* The ECO stage's scripts take a spare output on a net as used, so they
  must learn the landing nets before a metal-only change on release 1.3
  (block specification, section 7.6.2).

6 Checks skipped, waived or estimated
=====================================

Those of release 1.2 stand (this file as of commit 7cac8f0, section 5).
The trials of the clock stage (runs/clock-tap-1.rst) ran at 5 and 6
threads on release 1.2's placement, and the landing trial's DRC and LVS
(runs/trial-landings.rst) ran on a GDS made without the ECO stage.

7 Earlier releases
==================

Each earlier release is rebuilt by ``make signoff`` on a clean checkout of
its commit, at the thread count of its run, and its release note is this
file at the commit named.

=======  =======  ======================  ==========================================  ==========
Release  Commit   Run                     Sign-off                                    Note at
=======  =======  ======================  ==========================================  ==========
1.2.1    5ff613f  run-22                  SIGNOFF OPEN, not signed off: slew missed   933104f
                                          after three attempts, frozen li1 'tool:'
                                          row
1.2      2c87a34  run-18, rebuilt run-19  SIGNOFF PASS                                7cac8f0
1.1      2c74cd6  run-14                  SIGNOFF PASS                                473787d
1.0      a1cddc0  run-9 (10 threads)      SIGNOFF PASS                                ec55cf2
=======  =======  ======================  ==========================================  ==========
