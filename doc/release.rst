.. ===========================================================================
.. release.rst: release 1.1 of dpi_classifier
.. ===========================================================================

=================================
dpi_classifier: Release 1.1
=================================

1 Identity
==========

Release 1.1 is commit 2c74cd6. It was built and signed off by run-14
(runs/run-14.rst) from a clean checkout of that commit, with every
OpenROAD stage on 8 threads::

   make signoff THREADS=8 SIGNOFF_JOBS=8
   signoff run signoff/dpi_classifier.toml --release -j 8 --out build/signoff/release

``make signoff`` ran the whole level from the RTL to GDS and the views in
160.2 minutes, ended SIGNOFF PASS with 29 checks passed and
signoff/pending empty, and every one of the project's own checks passed
(exit 0). The release run on the same clone (27 min 51 s on 8 jobs) ended::

   SIGNOFF PASS dpi_classifier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns=0.11059 hold_slack_ns=0.085241 power_mw=63.825

Commits after 2c74cd6 change only documents and run records.

Release 1.0 stays as it was: a clean checkout of commit a1cddc0 rebuilds
it (run-9), and its release note is this file as of commit ec55cf2.

2 Changes from release 1.0
==========================

Release 1.1 lowers the block's power at the same function, outline, pins,
port budgets and targets.

RTL (each change with its reason in its commit; the bench passes with its
figures unchanged, and equivalence of the final netlist to the RTL is
proved by sign-off):

* the SRAMs' port 1 clock (clk1) is held low, since port 1 is never
  selected (bf6ee2c; design review R19);
* the issue window's entries and issue register, the verdict unit's
  completion entries, skid register and counters, and the AHB bridge's
  access and read-data registers are behind clock gates with scan_en as
  test enable (6615c9f, 3330faa, df4b91e; R23). 3,021 of the 4,220 flops
  are behind 46 gates (1,614 behind 26 in 1.0). Gates on the walk lanes and
  the AHB slave were tried and taken out again (d52eed9), because their
  branches pushed the insertion delays past the plan's targets.

Flow:

* clock tree: clkbuf_8 leaves of up to 20 registers within 60 um, no dummy
  loads, taps beside their trunk repeater, one-load tree buffers merged,
  the branches below each tap and the hclk root matched in the clock stage,
  and no clock buffer in any repair after the tree (b799f52, ea2e556; R18,
  R20, R21, R24);
* global route: antenna ratio margin 10, and the repair after the diodes
  left to the ECO stage (8b6ad05; R26);
* ECO stage: repeats until its own extraction has +0.08 ns of setup and
  +0.05 ns of hold (b799f52; R22), judges hold in sign-off's two modes
  (8e766aa), takes the tap match's target from the register and clock-gate
  taps only, and splits an SRAM tap net over the slew limit (fcc5be1; R27).
  A power recovery round (recover.tcl) is in the stage but runs only with
  ECO_RECOVER=1, and release 1.1 was built without it.

Checks: the power by cell group (``make power-groups``, also in ``make
signoff``), the region report, and CI's constraint check now accepts the
eight tie-driven clk1 pins and no other unclocked pin.

3 Contents
==========

The repository holds the sources; the layout and its views are rebuilt from
them by ``make handoff`` (or ``make signoff``) into
build/dpi_classifier/views/ and are not committed.

==================  ==============================================================
Item                Content
==================  ==============================================================
RTL                 rtl/, frozen at d487102, with the changes of section 2 and the
                    session-forward change of c066b10 (design review R9)
Constraints         constraints/: functional and shift-mode SDC with the port
                    budgets of the interface specification
Flow                flow/, mk/, Makefile: synthesis to GDS, ECO, views
Sign-off            signoff/: the locked limits and the sign-off configuration
Bench and models    tb/ (locked), model/, tests/: bench, reference model, Murphi
                    models, the project's own checks and their failing cases
GDS                 dpi_classifier.gds, full layout with the SRAM macros
Abstract LEF        dpi_classifier.lef: outline, signal pins, met5 supply pins,
                    blockage on li1 to met4
Netlist             dpi_classifier.v, with supply pins, as compared by LVS
Liberty             dpi_classifier_{slow,typ,fast}.lib, one session a corner
SPEF                dpi_classifier_{slow,typ,fast}.spef
SDC                 dpi_classifier_func.sdc, dpi_classifier_shift.sdc
Documents           interface specification, block specification, integration
                    notes with the generated pin table, bank map, design
                    review, model checking, this note
==================  ==============================================================

The outline, the pins and the port budgets are those of release 1.0, and
the views pass the project's view check (port lists of LEF, GDS labels,
netlist and the three Liberty files equal; pins on their edges and layers;
Liberty port timing within 20 ps of the SDC budgets) in run-14. The clock
insertion delays at the pins changed (integration notes, section 5).

4 Results
=========

The README's table of targets gives every figure with its run. In short
(run-14): setup +0.111 ns at ss in functional mode and
+4.721 ns in shift mode, hold +0.085 ns at ff, no slew, capacitance or
fanout miss at any corner, register clock-pin slew 114.09 ps at tt, clk
skew 0.265 / 0.163 / 0.112 ns and mean insertion 3.593 / 2.018 / 1.331 ns
at ss / tt / ff (targets 0.45 / 0.28 / 0.20 and 4.00 / 2.30 / 1.60 ns),
static IR drop 0.170% on VDD and 0.159% on VSS (1% budget for the block),
63.82 mW at tt on the workload run, verdict latency 18 cycles, tree step 2
cycles, session turnaround 14 cycles and 5.995 cycles per verdict on the
RTL and on the final netlist. Against release 1.0, setup rose from +0.076
to +0.111 ns and hold from +0.032 to +0.085 ns; setup in shift mode fell
from +8.352 to +4.721 ns, against a 50 ns shift period.

Power at tt on the workload run (sign-off's power_mw), by cell group
(``make power-groups``):

==========================================  ================  ================
Group                                       1.0 (run-9)       1.1 (run-14)
==========================================  ================  ================
Clock-net drivers                           12.08 mW (742)    4.85 mW (611)
Clock-tree dummy loads                      1.70 mW (485)     none
Clock gates                                 0.06 mW (26)      0.10 mW (46)
Flip-flops behind a gate                    0.13 mW (1,614)   0.61 mW (3,021)
Free flip-flops                             7.89 mW (2,606)   3.58 mW (1,199)
SRAMs, Liberty                              23.14 mW          11.63 mW
SRAMs, specification (5 mW each)            40.00 mW          40.00 mW
Data buffers, inverters, delay cells        2.70 mW           2.62 mW
Other logic                                 0.45 mW           0.43 mW
Total (power_mw)                            88.16 mW          63.82 mW
==========================================  ================  ================

The targets were at most 80.0 mW in all and 6.0 mW in the clock-net
drivers, with every target of release 1.0 held; all are met.

5 Checks skipped, waived or estimated
=====================================

Sign-off reported the following as not applicable, listed, or estimated in
run-14. Each stands with its reason.

Not applicable:

* frozen: the configuration freezes no placement or netlist;
* rebuilt: no view is committed, so none is compared with a rebuilt one;
* levels: the block has no hardened sub-block (the SRAMs are the kit's
  macros);
* faults: no injected fault is listed;
* record: in ``make signoff`` the figures are written to runs/signoff.csv;
  the release run compares them.

Listed in the sign-off configuration, with their reasons there:

* the unread input ahb_htrans[0] (AHB-Lite NONSEQ and SEQ are handled
  alike);
* the SRAM pins addr0, wmask0 and addr1 (160 pins) are held to the SDC's
  maximum transition in place of their 0.04 ns Liberty limit, the top of the
  macro's characterization index, which no sky130hd cell meets at the slow
  corner;
* the reset crossings of rst_n and hresetn, and the shift-mode bypass of
  both reset synchronizers (listed, and not verified by sign-off);
* the clk/hclk crossings by synchronizer and by qualified hand-off; sign-off
  checks their structure only, and the stability of the qualified data is
  left to the bench;
* the scan ports and scan flops inserted after synthesis, held at
  scan_en = 0 in the comparisons.

Estimated or partly checked:

* equivalence and the RTL comparison are made with scan_en = 0, and the
  scan outputs are not compared; the project's scan shift check flushes all
  eight chains on the final netlist instead;
* DRC and LVS do not look inside the SRAM macros (the kit's), and DRC did
  not check density;
* the router's checker skips some LEF58_ENCLOSURE rules of the technology
  LEF;
* every timing figure on a path through an SRAM is an estimate, since the
  macro has a typical Liberty view only (10% derate at ss and ff);
* power takes its activity from a run without cell delays, so glitch power
  is left out, and each SRAM counts 5 mW; the IR drop is static, with ideal
  supplies at the die-edge ends of the met5 straps;
* rst_n is timed by set_max_delay alone, with no port budget;
* mode shift was not searched for crossings, since it only shifts chains,
  and an input that the SDC times against a clock is taken as synchronous
  unless a crossing entry names it;
* antenna diodes count as capacitance in the electrical check, not as
  fanout;
* coverage leaves out one point in constant code; two branches are not
  covered (rtl/adu_parser.sv line 134, rtl/reset_sync.sv line 23).

Not run: the ECO stage's power recovery round (ECO_RECOVER unset), since no
whole ECO stage with it has been judged. No dynamic IR-drop,
electromigration or crosstalk analysis was run.

The project's own checks stand where sign-off has none, each shown failing
on a bad input: scan shift through every chain, the four-state reset check,
the clock targets of the block specification (section 7.5), the floorplan
targets, the bench figures of the final netlist, the power by cell group,
the view check and the pin table.

6 Known limitations
===================

* The ECO stage's power recovery round was not used: in its one trial on
  a whole ECO stage OpenROAD stopped with signal 11 in the route of its
  3,825 changed nets (runs/trial-eco-12.rst, section 6).
* The ECO stage still puts 10 delay stages in the clk tree (3 branch, 7
  tap), though the routed database came to it within the plan's skew
  targets (0.437 / 0.256 / 0.166 ns at ss / tt / ff).
* 281 of the 450 clock nets that drive registers are driven by the tree
  builder's own clkbuf_16 level buffers below the clock gates and taps,
  with a median of 8 registers, rather than by clkbuf_8 leaves.
* The session macros are clocked up to 0.45 ns after the registers' mean
  at ss, as routed; the rule macros 0.40 ns after the latest register tap
  on purpose (block specification, section 7.5).
* The clock arrival at the pins moved from release 1.0 (integration notes,
  section 5): a chip balanced to 1.0 must be balanced again.
* The SRAM timing is typical-only (section 5); the chip should keep its own
  margin on the block's macro paths.
* The block's Liberty is written in functional mode, without on-chip
  variation; the chip applies its own derate (integration notes, section 2).
* The IR figures assume 5 mW per SRAM and a chip grid that feeds every met5
  strap at both die edges (integration notes, section 4).
* The port buffers that placement inserts are clkdlybuf4s15_1 delay cells,
  chosen by the flow's buffer_ports itself.
* The cell count is 20,905 after synthesis, about 60% of the planned
  35,000, because a context is smaller than the plan's estimate.
* The placer does not follow the plan's regions; the logic lies in the
  western half and the channel.
* The session pipeline model is cut down to a queue of 2 and one-step walks
  (model checking note).
* A mutant of a first form of the AHB slave's clock gating survived the
  locked bench; that form is not in the release.
