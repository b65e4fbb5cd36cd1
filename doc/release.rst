.. ===========================================================================
.. release.rst: release 1.2 of dpi_classifier
.. ===========================================================================

=================================
dpi_classifier: Release 1.2
=================================

1 Identity
==========

Release 1.2 is commit 2c87a34. It was built and signed off by run-18
(runs/run-18.rst) with every OpenROAD stage on 8 threads::

   make signoff THREADS=8 SIGNOFF_JOBS=8
   signoff run signoff/dpi_classifier.toml --release -j 8 --out build/signoff/release

run-18 started on a clean checkout of commit f8df282. Before its ECO
stage began, the clone was moved to commit 2c87a34, which changes only the
ECO stage's rule for keeping a round, the scan-input check and records, so
every stage before the ECO stage ran on the same inputs as a checkout of
2c87a34 would (content stamps). Its synthesis netlist and its placement,
clock-tree and routed databases are byte-identical to run-17's (md5); the
global-route database differs in its bytes, while the stage's log matches
run-17's line for line but for run times.
``make signoff`` ended SIGNOFF PASS with 29 checks passed and
signoff/pending empty; every project check passed except the clock targets
of the routed database before the ECO stage (section 4), so it exited 2.
The release run on the same clone (28 min 18 s on 8 jobs) ended::

   SIGNOFF PASS dpi_classifier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns=0.19244 hold_slack_ns=0.080587 power_mw=63.942

Commits after 2c87a34 change only documents and run records.

Releases 1.0 (commit a1cddc0, run-9) and 1.1 (commit 2c74cd6, run-14) are
rebuilt from clean checkouts of their commits; their release notes are this
file as of commits ec55cf2 and 473787d.

2 Changes from release 1.1
==========================

Release 1.2 re-spins the base layers once, at the same RTL, outline, pins
and port budgets.

* Spare-cell islands for later changes in the metal and via layers alone
  (block specification, section 7.6; design review R28): 575 cells in 25
islands in run-18, 2.0% of the placed cells. The
  spare list is a view of its own (integration notes, section 12).
* Port buffers are buf_4 at every input and output, in place of the
  clkdlybuf4s15_1 delay cells that placement chose in 1.1 (section 7.3;
  R29).
* scan_in is a false path in functional mode, like scan_out, and make
  scan-input-check shows on the placed and the final database that each
  scan_in reaches only scan-data pins (section 6; R30). The flow's own
  sessions clear the scan ports' exceptions before they read an SDC.
* The ECO stage's power recovery round is taken out of the flow: it
  stopped OpenROAD with signal 11 in global_route -end_incremental, after
  destroying the nets of the buffers that it removed while the route was
  incremental (runs/trial-recover.rst; R31). The stage's setup bound is
  +0.12 ns, a pin without access point in its route has every cell on that
  pin's net rerouted in the next of up to four attempts, and a round whose
  clk skew lies within 5 ps of the best is kept.
* Clock stage: one SRAM tap per macro column (R33), and the tree builder's
  clkbuf_16 register drivers sized to clkbuf_8 unless the leaf slew limit
  needs them (R32). ``make route`` writes the routed database's clock
  reports, with the register clock nets by driver cell, and make signoff
  checks the plan's clock targets on it as well as on the final database
  (R34).
* Reports: make interface-slack (worst slack per interface), the spare
  group in make power-groups, make spare-picture.

3 Contents
==========

The repository holds the sources; the layout and its views are rebuilt from
them by ``make handoff`` (or ``make signoff``) into
build/dpi_classifier/views/ and are not committed.

==================  ==============================================================
Item                Content
==================  ==============================================================
RTL                 rtl/, frozen at d487102, with the changes listed in the README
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
Spare list          dpi_classifier_spares.csv: instance, master, island, place
Documents           interface specification, block specification, integration
                    notes with the generated pin table, bank map, design
                    review, model checking, this note
==================  ==============================================================

The outline, the pins and the port budgets are those of releases 1.0 and
1.1, and the views pass the project's view check in run-18. The clock
insertion delays at the pins changed (integration notes, section 5), and
the scan_in ports are a false path in the functional SDC view.

4 Results
=========

The README's table of targets gives every figure with its run. In short
(run-18): setup +0.192 ns at ss in functional mode (the walk loop) and
+3.822 ns in shift mode, hold +0.081 ns at ff, no slew, capacitance or
fanout miss at any corner, register clock-pin slew 122.38 ps at tt, clk
skew 0.422 / 0.266 / 0.162 ns and mean insertion 3.966 / 2.212 / 1.456 ns
at ss / tt / ff (targets 0.45 / 0.28 / 0.20 and 4.00 / 2.30 / 1.60 ns),
static IR drop 0.170% (1% budget for the block), 63.94 mW at tt on the
workload run, verdict latency 18 cycles, tree step 2 cycles, session
turnaround 14 cycles and 5.995 cycles per verdict on the RTL and on the
final netlist. The spares are 575 cells in 25 islands, 5,943 um2 (2.07% of
the standard-cell area), with 2.5 nW of leakage at tt, and every register
of the logic regions lies within 149.6 um of an island.

Power at tt on the workload run (sign-off's power_mw), by cell group
(``make power-groups``):

==========================================  ================  ================
Group                                       1.1 (run-14)      1.2 (run-18)
==========================================  ================  ================
Clock-net drivers                           4.85 mW (611)     4.96 mW (638)
Clock gates                                 0.10 mW (46)      0.10 mW (46)
Flip-flops behind a gate                    0.61 mW (3,021)   0.61 mW (3,021)
Free flip-flops                             3.58 mW (1,199)   3.58 mW (1,199)
SRAMs, Liberty                              11.63 mW          11.63 mW
SRAMs, specification (5 mW each)            40.00 mW          40.00 mW
Data buffers, inverters, delay cells        2.62 mW           2.63 mW
Other logic                                 0.43 mW           0.44 mW
Spare cells                                 none              0.00 mW (575)
Total (power_mw)                            63.82 mW          63.94 mW
==========================================  ================  ================

Targets missed, each with its cause (runs/run-17.rst, section 3):

* The clk skew of the routed database before the ECO stage is 0.746 /
  0.438 / 0.276 ns at ss / tt / ff, outside the plan's targets. The
  session cluster's gate tap net, which feeds the rule walker's context
  gates in the West region, was routed to 0.601 ns of slew at its loads,
  and its branch came about 0.4 ns late.
* Power is 0.12 mW over release 1.1: the ECO stage matched every tap to
  that late branch with 27 tap stages (1.1: 7), which also raised the mean
  clk insertion at ss to 3.966 ns against the bound of 4.00 ns. Before the
  ECO stage the routed database drew 63.72 mW.

5 Checks skipped, waived or estimated
=====================================

Sign-off reported the following as not applicable, listed, or estimated in
run-18. Each stands with its reason.

Not applicable:

* frozen: the configuration freezes no placement or netlist (the next,
  metal-only change will judge its base layers against this release);
* rebuilt: no view is committed, so none is compared with a rebuilt one;
* levels: the block has no hardened sub-block (the SRAMs are the kit's
  macros);
* faults: no injected fault is listed;
* record: in ``make signoff`` the figures are written to runs/signoff.csv;
  the release run compares them.

Listed in the sign-off configuration, with their reasons there: the unread
input ahb_htrans[0]; the SRAM pins addr0, wmask0 and addr1 held to the
SDC's maximum transition in place of their 0.04 ns Liberty limit; the reset
crossings of rst_n and hresetn and the shift-mode bypass of both reset
synchronizers (listed, not verified by sign-off); the clk/hclk crossings by
synchronizer and by qualified hand-off (structure only); the scan ports
and scan flops inserted after synthesis, held at scan_en = 0. The
functional SDC holds 13 exceptions over 1,038 endpoints (1.1: 12 over
1,024); the new one is the scan_in false path, which make scan-input-check
proves on the placed and the final database.

Estimated or partly checked: equivalence and the RTL comparison with
scan_en = 0 and the scan outputs not compared (the scan shift check flushes
all eight chains instead); DRC and LVS do not look inside the SRAM macros,
and DRC did not check density; every timing figure on a path through an
SRAM is an estimate (typical Liberty only, 10% derate); power takes its
activity from a run without cell delays, and each SRAM counts 5 mW; the IR
drop is static; rst_n is timed by set_max_delay alone; mode shift was not
searched for crossings; coverage leaves out one point in constant code.

Not run: dynamic IR-drop, electromigration and crosstalk analysis; any
metal-only change on the spares.

The project's own checks stand where sign-off has none, each shown failing
on a bad input: scan shift through every chain, the scan inputs' loads, the
four-state reset check, the clock targets of the block specification
(section 7.5) on the routed and the final database, the floorplan targets,
the bench figures of the final netlist, the power by cell group, the spare
list against placement, the view check and the pin table. All passed in
run-18 except the clock targets of the routed database.

6 Known limitations
===================

* The routed clk tree needs 31 ECO delay stages (4 branch, 27 tap) to meet
  the skew targets, for the late gated branch of section 4.
* 107 of the 449 register clock nets keep a clkbuf_16 driver for the leaf
  slew limit.
* A spare flop's clock pin is tied. A metal-only change that uses one must
  join it to a clock leaf and, for scan, cut it into a chain (block
  specification, section 7.6); the change's own timing run must judge the
  leaf it loads.
* The session and rule macros are clocked up to 0.53 ns after the
  registers' mean at ss; the rule macros 0.40 ns late on purpose.
* The clock arrival at the pins moved from release 1.1 (integration notes,
  section 5): a chip balanced to 1.1 must be balanced again.
* The SRAM timing is typical-only; the chip should keep its own margin on
  the block's macro paths.
* The block's Liberty is written in functional mode, without on-chip
  variation; the chip applies its own derate.
* The IR figures assume 5 mW per SRAM and a chip grid that feeds every met5
  strap at both die edges.
* The cell count is 20,905 after synthesis, about 60% of the planned
  35,000, because a context is smaller than the plan's estimate.
* The placer does not follow the plan's regions; the logic lies in the
  western half and the channel.
* The session pipeline model is cut down to a queue of 2 and one-step walks.
* A mutant of a first form of the AHB slave's clock gating survived the
  locked bench; that form is not in the release.
