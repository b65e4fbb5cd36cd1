.. ===========================================================================
.. release.rst: release 1.0 of dpi_classifier
.. ===========================================================================

=================================
dpi_classifier: Release 1.0
=================================

1 Identity
==========

Release 1.0 is commit a1cddc0. It was built and signed off by run-9
(runs/run-9.rst) from a clean checkout of that commit, with every OpenROAD
stage on 10 threads::

   make signoff THREADS=10 SIGNOFF_JOBS=10
   signoff run signoff/dpi_classifier.toml --release -j 14 --out build/signoff/release

``make signoff`` ran the whole level from the RTL to GDS and the views in
173.4 minutes, ended SIGNOFF PASS with 29 checks passed and signoff/pending
empty, and every one of the project's own checks passed (exit 0). The
release run on the same clone (26 min 6 s on 14 jobs) ended::

   SIGNOFF PASS dpi_classifier: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commits after a1cddc0 change only documents and run records.

2 Contents
==========

The repository holds the sources; the layout and its views are rebuilt from
them by ``make handoff`` (or ``make signoff``) into
build/dpi_classifier/views/ and are not committed.

==================  ==============================================================
Item                Content
==================  ==============================================================
RTL                 rtl/, frozen at d487102, with the session-forward change of
                    c066b10 (design review R9)
Constraints         constraints/: functional and shift-mode SDC with the port
                    budgets of the interface specification
Flow                flow/, mk/, Makefile: synthesis to GDS, ECO, views
Sign-off            signoff/: the locked limits and the sign-off configuration
Bench and models    tb/, model/, tests/: bench, reference model, Murphi models,
                    the project's own checks and their failing cases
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

The views pass the project's view check (port lists of LEF, GDS labels,
netlist and the three Liberty files equal; pins on their edges and layers;
Liberty port timing within 20 ps of the SDC budgets) in run-9.

3 Results
=========

The README's table of targets gives every figure with its run; all of them
are run-9's or older runs named there. In short: setup +0.076 ns at ss in
functional mode and +8.352 ns in shift mode, hold +0.032 ns at ff, no slew,
capacitance or fanout miss at any corner, register clock-pin slew 111.73 ps
at tt, clk skew 0.361 / 0.247 / 0.152 ns at ss / tt / ff (targets 0.45 /
0.28 / 0.20 ns), static IR drop 0.22% on VDD and 0.21% on VSS (1% budget
for the block), 88.16 mW at tt on the workload run, verdict latency 18
cycles, tree step 2 cycles, session turnaround 14 cycles and 5.995 cycles
per verdict on the RTL and on the final netlist.

4 Checks skipped, waived or estimated
=====================================

Sign-off reported the following as not applicable, listed, or estimated in
run-9. Each stands with its reason.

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

The project's own checks stand where sign-off has none, each shown failing
on a bad input: scan shift through every chain, the four-state reset check,
the clock targets of the block specification (section 7.5), the floorplan
targets, the bench figures of the final netlist, the view check and the pin
table. No dynamic IR-drop, electromigration or crosstalk analysis was run.

5 Known limitations
===================

* Hold margin is +0.032 ns at ff, on scan-chain links between walk
  registers; setup margin is +0.076 ns at ss.
* The SRAM timing is typical-only (section 4); the chip should keep its own
  margin on the block's macro paths.
* The block's Liberty is written in functional mode, without on-chip
  variation; the chip applies its own derate (integration notes, section 2).
* The IR figures assume 5 mW per SRAM and a chip grid that feeds every met5
  strap at both die edges (integration notes, section 4).
* The clk balance that meets the clock targets is made in the ECO stage on
  extracted parasitics; the clock stage alone, on the placement estimate,
  left 0.842 ns of skew at ss (run-8).
* The cell count is 21,689 after synthesis, about 60% of the planned
  35,000, because a context is smaller than the plan's estimate.
* The placer does not follow the plan's regions; the logic lies in the
  western half and the channel.
* The session pipeline model is cut down to a queue of 2 and one-step walks
  (model checking note).
