# dpi_classifier

dpi_classifier is the Modbus/TCP deep-field rule classifier of an OT firewall
chip. It takes reassembled Modbus/TCP ADUs on a 128-bit AXI4-Stream, walks a
per-device tree of register-address rules for each request, checks written
values against the matched rule, matches each response against the
outstanding request of its session, and returns one 32-bit verdict record per
ADU. An AHB-Lite slave on the 50 MHz fabric clock loads the rule table and
reads the session table and counters. The block is one hardened level on
sky130hd at 75 MHz, with eight sky130_sram_1kbyte_1rw1r_32x256_8 macros in a
3.5:1 strip of 3,624 by 1,047.2 um.

![final layout](runs/layout.png)

The picture is the final GDS of run-18, release 1.2 (fill shown, supply
straps left out). `runs/spares.png` marks its 25 spare-cell islands.

**Status: release 1.2.1, commit 5ff613f, not signed off** (SIGNOFF OPEN
on the two rows of signoff/pending, section "Release 1.2.1" below), made
in the metal layers of **release 1.2, commit 2c87a34**, the last layout
that is signed off.

Release 1.2: run-18 (`runs/run-18.rst`) ran
one `make signoff THREADS=8 SIGNOFF_JOBS=8` on a clean clone to **SIGNOFF
PASS**, 29 checks passed, signoff/pending empty, and `signoff run
signoff/dpi_classifier.toml --release` then passed on the same clone
(SIGNOFF PASS, 30 checks passed, in 28 minutes). The clone started at commit f8df282 and was moved to 2c87a34
while it was in its detailed route; 2c87a34 changes no input of the stages
before the ECO stage, and its placement, clock-tree and routed databases
are byte-identical to run-17's.
Every project check passed but one: the clock targets of the routed
database before the ECO stage (clk skew 0.746 ns at ss against 0.45), so
make signoff exited 2. Two further targets of the re-spin are missed:
power is 63.94 mW against release 1.1's 63.82 mW, and the routed clk skew
above; the open items below give the cause of each. The release is
described in `doc/release.rst`. run-19 (`runs/run-19.rst`) then rebuilt
release 1.2 with the same command from a clean clone of 2c87a34 alone,
with nothing moved while it ran: SIGNOFF PASS with run-18's figures to the
last digit (setup 0.19244 ns, hold 0.080587 ns, 63.942 mW) and the same
missed clock targets of the routed database. Its database digests are in
its record.

Release 1.2 re-spins the base layers with spare-cell islands for later
metal-only changes, buf_4 port buffers, the scan inputs as a false path in
functional mode (with a netlist check), one SRAM clock tap per macro
column, the tree builder's register drivers sized from their load, the
routed database's clock reports written by the flow, and the ECO stage's
recovery round taken out. **Release 1.1** (commit 2c74cd6, run-14) and
**release 1.0** (commit a1cddc0, run-9) are rebuilt from clean checkouts of
their commits; their release notes are `doc/release.rst` as of commits
473787d and ec55cf2.

**RTL freeze** is declared at commit d487102. The outline was fixed there from
the synthesized and scan-replaced cell area (0.174 mm2 of cells and 1.526 mm2
of macros at 46%): die 3,624 by 1,047.2 um (3.795 mm2), core 3,603.64 by
1,025.44 um (3.695 mm2), derived in `doc/plan.rst`, section 7.1. After it,
these RTL changes were made, each with its reason in its commit: the
session write is forwarded to the next read of the same session, as the
requirements ask (c066b10, design review R9); after release 1.0, the SRAM
port 1 clock is held low (bf6ee2c, R19) and more register groups are
behind clock gates (6615c9f, 3330faa and df4b91e, with the walk-lane and
AHB-slave gates of 9ffc5e8 and 5ead81a taken out again in d52eed9; R23).
Release 1.2 changes no RTL.

## Release 1.2.1: commit 5ff613f, not signed off

Release 1.2.1 fixes a defect of release 1.2 in the metal layers alone, on
the spare cells of the 1.2 layout: a rule node now reaches the walks only
as a pair, and a rule high word with no staged low word gets ERROR
(`doc/interface.rst`, sections 3.2, 6.3, 6.4 and 8; firmware impact in
`doc/integration.rst`, section 9.1). The RTL and bench change is
`eco/node_pair.patch`, which make applies to a copy, and its sign-off
configuration is `signoff/dpi_classifier_eco.toml`, with the locked limits
and a [frozen] table on the 1.2 final database. `doc/release.rst` is its
release note.

**Status: released with two items open, not signed off; SIGNOFF OPEN on
two rows.** Release 1.2.1 is commit 5ff613f as built by run-22; the
commits after it change run records and documents only. It goes out with
the slew limit missed after three attempts and with frozen's li1 item, a
row that begins 'tool:', open; release 1.2 stays the last signed-off
layout. run-22 (`runs/run-22.rst`) ran one `make signoff THREADS=8 SIGNOFF_JOBS=8` on a
clean clone of commit 5ff613f, with nothing moved while it ran (15:37 to
17:36, 119 min). The level's own configuration ended **SIGNOFF PASS** (28
checks) on the rebuilt 1.2 base, with run-19's figures to the last digit
and byte-identical databases. The change's configuration ended **SIGNOFF
OPEN**: 27 checks passed, and the two open items are the two rows of
signoff/pending:

- frozen's li1 item, a row that begins 'tool:': the check counts each new
  mcon via as a change on li1 (42 in run-22), also where its li1 pad lies
  inside the cell pin. It was tried again with signoff 1.6d and counts the
  same (`runs/eco-li1-4.rst`, section 4), and once more with 1.6d on
  run-22's databases (`signoff run --only frozen`, 42 vias, the same
  row). `make eco-mask-check` stands in:
  its GDS XOR of li1 and every other layer outside mcon to met4 against
  release 1.2 found **0 differences** in run-22;
- the slew limit, missed after three attempts: 15 pins at ss and 3 at tt,
  worst 1.401 ns, on four nets of the AHB slave driven by x1 gates that
  lie 112 to 230 um from the nearest island with free gates.

Every project check on the change passed, the mask check among them.
`signoff run signoff/dpi_classifier_eco.toml --release` on the same clone
(17:36 to 17:48) ended SIGNOFF FAIL: 28 checks passed, record among them
(19 figures against run-22's `runs/signoff.csv`), and frozen and
electrical failed, since the release bars admit no open row.

The run before, run-21 (`runs/run-21.rst`, commit ce34f84, 141 min), ended
the same way on another plan: the ECO planner still depended on the
process there. It listed each net's buffered and inverted copies from a
Python set, and the load repair of patch 5 kept the first of two equal
options, so run-21 took net5064 (14 spare gates) where run-20 took _16050_
through two inv_2 (15) from the same inputs. 5ff613f lists them in sorted
order; its planner gives run-20's plan whatever the string hashing
(`runs/run-21.rst`, section 7), and run-22's ECO database is byte-identical
to that of trial M (`runs/eco-li1-4.rst`), made earlier from the same plan
on run-19's base. run-21's release bars failed on the two rows alone.

| Figure | Release 1.2 (run-19) | Release 1.2.1 (run-22) |
|---|---|---|
| Setup at ss, func (at least +0.172 ns) | +0.192436 ns | +0.194957 ns (walk loop, untouched by the change) |
| Worst path through the change, ss / ff | none | setup +8.878 ns, hold +0.532 ns (u_ahb_slave.op_entry[0] and u_ahb_bridge.xfer_words[0] to u_ahb_bridge.u_request_sync.d, hclk; flow's extraction) |
| Hold at ff (at least +0.050 ns) | +0.080587 ns | +0.080613 ns |
| Power at tt, workload (at most 1.2's plus the used spares) | 63.9419 mW | 63.9436 mW, 0.0017 mW over 1.2: the spare cells draw 0.0012 mW of it, so **0.0006 mW over** 1.2 plus the spare cells' own power; clock buffers on nets that the router moved, or moved beside, draw 0.0013 mW more, the drivers of three nets into the used spares 0.0006 mW more (`runs/run-22.rst`, section 5; run-21's plan: 0.0001 mW over) |
| Slew at ss / tt / ff, capacitance, fanout | none | **15 / 3 / 0 slew pins, missed** (worst 1.401 ns at spare_sess_0_17/A2, ss); no capacitance or fanout pin |
| IR drop (at most 1% for the block) | 0.170% | 0.170% |
| Final-netlist bench figures | 18, 2, 14, 5.995 | 18, 2, 14, 5.995 |
| Flops whose next state changes | | 116, no new flop, 6 patch points |
| Spare gates used and left | | 15 (sess_0: 2 nor2_1, buf_8, a21oi_1, or2_1, 2 inv_2, o21ai_1, nand3_1, buf_2; logic_19: 2 inv_2, nand3_1, and2_1, buf_2); 535 of the 550 spares other than tie cells left |
| frozen: cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 83 (the ECO report: 39 nets routed again, 43 other nets moved by the router) |
| Masks outside mcon to met4 (GDS XOR, 45 layers) | | **0 differences**; frozen's li1 item counts 42 mcon vias |
| equiv, rtl, bench, gatesim, parasitics, DRC, LVS, antenna, routing, IR | pass | pass |
| Clock targets, final database; views, pin table, scan, four-state, floorplan | pass | pass |
| Clock targets, routed database before 1.2's ECO stage | missed (0.746 / 0.438 / 0.276 ns) | the same base, missed as in 1.2 |

Closed by 1.2.1 (run-22 unless named): the half-written rule node, a
rule high word with no staged low word (ERROR, nothing written), the walk
direction at lo > hi stated and checked (low_above_high), ERROR across a
core reset stated; equiv against the patched synthesis, rtl, the bench
figures of the final netlist, setup, hold, IR, capacitance, fanout, the
outline, pins and port budgets (view check), the masks outside mcon to
met4 (0 differences), and the one-commit rebuild of release 1.2 (run-19,
and again in run-20, run-21 and run-22). Open: the slew limit (four nets, after
three attempts), frozen's li1 item (the 'tool:' row; the mask check
stands in), power 0.0006 mW over its bound, and the routed-database clock
skew of the 1.2 base, unchanged since 1.2.

The new bench cases: half_written, high_first, interleaved, between_pair,
unpaired_low, staged_reset and write_across_reset fail on the RTL of
release 1.2 and pass on the patched RTL (`make eco-cases` of release 1.2.1);
the patched bench's runs, which hold them and low_above_high and
session_words, pass in the gate-level bench on run-22's final netlist
(sign-off's gatesim). `runs/eco_spares.png` marks the spares that run-22
used and the nets that it routed again: the plan's in red, the retry's in
blue and those that the router moved besides in orange;
`runs/layout-run-22.png` is run-22's final GDS of the change.

![release 1.2.1, run-22](runs/eco_spares.png)

The trials that led here are recorded in `runs/`: eco-plan-1, eco-trial-1
to 3, eco-electrical-1 and 2, eco-li1-1 to 4, and the earlier release runs
run-20 (commit 9c653fb: SIGNOFF FAIL on parasitics, one li1 pad past its
pin; both mended since) and run-21 (above).

## Targets and results

Each figure names the run that produced it. Runs are recorded in `runs/`;
sign-off figures are also in `runs/signoff.csv`. run-14 is release 1.1,
run-18 release 1.2.

| Target | Specification | Release 1.1 (run-14) | Release 1.2 (run-18) |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, extracted, func | no negative slack; at least 1.1's +0.111 ns | +0.111 ns (a scan_in path) | +0.192 ns (walk loop, rule_capture[24] to read_walk[11]) |
| Setup in shift | no negative slack | +4.721 ns | +3.822 ns |
| Hold at ff, extracted | at least +0.050 ns | +0.085 ns | +0.081 ns |
| Power at tt on the workload run (power_mw) | at most 1.1's 63.82 mW plus the spares' own power, and at most 80.0 mW | 63.82 mW | **63.94 mW, missed**: 0.12 mW over 1.1; spares 2.5 nW |
| Clock-net drivers, power at tt | at most 6.0 mW | 4.85 mW (611 cells) | 4.96 mW (638 cells) |
| Slew, capacitance, fanout, every corner and mode | no miss | none | none |
| clk skew, final, ss / tt / ff | plan 7.5: 0.45 / 0.28 / 0.20 ns | 0.265 / 0.163 / 0.112 | 0.422 / 0.266 / 0.162 |
| clk mean insertion, final | 4.00 / 2.30 / 1.60 ns | 3.593 / 2.018 / 1.331 | 3.966 / 2.212 / 1.456 |
| hclk skew, final | 0.35 / 0.22 / 0.16 ns | 0.109 / 0.066 / 0.047 | 0.245 / 0.142 / 0.087 |
| clk skew, routed database before the ECO stage | inside the targets above | 0.437 / 0.256 / 0.166 | **0.746 / 0.438 / 0.276, missed** |
| Delay stages added by the ECO stage | stated | 10 | 31 (4 branch, 27 tap) |
| Register clock-pin slew at tt | at most 150 ps | 114.09 ps | 122.38 ps |
| Port registers from the mean clock arrival | 500 ps | 0.088 ns | 0.223 ns |
| Static IR drop, 5 mW per SRAM | at most 1% for the block | 0.170% / 0.159% | 0.170% |
| Spare cells | 1.5 to 2% of the standard cells, farthest register about 150 um or less | none | 575 cells in 25 islands (2.0% of the placed cells), 149.6 um |
| Outline, pins, port budgets | those of 1.1 | 3,624 by 1,047.2 um | unchanged (view check PASS) |
| Final-netlist bench figures | latency 18, tree step 2, turnaround 14, 5.995 cycles per verdict | equal to the RTL's | equal to the RTL's |
| DRC, LVS, antenna, routing, equivalence, gate-level bench | pass | pass | pass |
| Scan shift and four-state checks | every chain shifts; no unknown control output | pass | pass (chains of 571, 571, 571, 567, 568, 571, 572 and 229) |

The cells of the design are counted apart from the spares: run-18 placed
29,363 cells, of which 575 are spares, so 28,788 serve the design
(run-14: 28,689); sign-off's size check counts 19,501 logic cells of the
synthesized netlist (20,905 cells after synthesis), which hold no spares.
The 575 spares take 5,943 um2, 2.07% of the standard-cell area and 0.16%
of the core, and their leakage at tt is 2.5 nW.

## Power

Sign-off's power at tt on the workload run, split by cell group with
`make power-groups` (tests/power/power_groups.tcl).

| Group | Release 1.1 (run-14) | Release 1.2 (run-18) |
|---|---|---|
| Clock-net drivers | 4.85 mW (611 cells) | 4.96 mW (638 cells) |
| Clock gates | 0.10 mW (46) | 0.10 mW (46) |
| Flip-flops behind a gate | 0.61 mW (3,021) | 0.61 mW (3,021) |
| Free flip-flops | 3.58 mW (1,199) | 3.58 mW (1,199) |
| SRAMs, Liberty | 11.63 mW | 11.63 mW |
| SRAMs, specification (5 mW each) | 40.00 mW | 40.00 mW |
| Data buffers, inverters, delay cells | 2.62 mW | 2.63 mW |
| Other logic | 0.43 mW | 0.44 mW |
| Spare cells | none | 0.0000 mW (575 cells) |
| Total (sign-off power_mw) | 63.82 mW | 63.94 mW |

The register drivers sized from their load took the routed database to
63.72 mW before the ECO stage (run-17's sign-off of its routed database,
which run-18's equals),
and the ECO stage's 31 delay stages, most of them raising every tap to a
late gated branch of the session cluster, added 0.22 mW. The clk levels 11
and 12 (420 of its 608 drivers) take 2.09 mW of its 4.51 mW.

## Worst slack by interface

`make interface-slack` reports the worst setup slack at ss and hold slack
at ff of each interface, on the final database and the flow's SPEF (ns).

| Interface | Setup func, 1.1 | Setup func, 1.2 | Hold, 1.1 | Hold, 1.2 |
|---|---|---|---|---|
| s_axis inputs | 4.335 | 3.597 | 0.227 | 0.169 |
| s_axis outputs | 4.108 | 4.367 | 0.803 | 0.702 |
| verdict inputs | 2.044 | 1.914 | 0.488 | 0.549 |
| verdict outputs | 3.154 | 3.483 | 0.782 | 0.667 |
| AHB inputs | 0.981 | 1.195 | 0.118 | 0.262 |
| AHB outputs | 4.423 | 5.116 | 0.757 | 0.652 |
| irq output | 6.862 | 7.003 | 0.400 | 0.336 |
| scan inputs | 0.111 | false path (shift +36.602) | 0.135 | 0.102 |
| scan outputs | false path (shift +35.745) | false path (shift +36.019) | 0.882 | 0.813 |

The figures of 1.1 come from the same script on run-14's final database,
whose port buffers were clkdlybuf4s15_1 delay cells.

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, GNU
make, jq, and the sky130A kit under `$PDK_ROOT` with OpenROAD-flow-scripts
under `$FLOW_HOME` (its sky130hd platform files are read in place).
`make model` also needs rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: the sign-off tool's lock, design, bench, coverage and mutants on the sources; beside them the flow through placement with its checks and the early sign-off, then the tests of the ECO stage's scripts on their own inputs |
| `make bench` | The bench on the RTL through `signoff run --only lock,design,bench` |
| `make place` | Setup (removes the withdrawn 512x32 macro from the kit, makes run-time copies), synthesis, floorplan, placement with the spare-cell islands |
| `make finish` | Clock tree, global route with its repairs and antenna repair (`make global`; the slew repair after the diodes only with ROUTE_ANTENNA_REPAIR=1), detailed route and antenna rounds in a session of their own (`make route`) with the clock reports of the routed database, the ECO stage (up to three rounds on extracted parasitics, each balancing clk and repairing, kept only if it makes nothing worse, until +0.12 ns of setup and +0.05 ns of hold on its own extraction; ECO_REPAIR=0 skips it), fill, final database, netlist and GDS |
| `make handoff` | The hand-off views in `build/dpi_classifier/views/` (GDS, abstract LEF, Liberty per corner, LVS netlist, SPEF per corner, SDC per mode, spare-cell list), then the view check and the pin-table check |
| `make signoff` | The whole level from the sources to GDS and the views, then `signoff run --record` (on SIGNOFF_JOBS cores, default 8) and the project's own checks: the bench figures of the final netlist, the worst paths by loop, the scan shift and four-state checks on the final netlist, the scan input check on the final database, the clock targets of `doc/plan.rst` section 7.5, the floorplan check, the view check and the pin table |
| `make power-groups` | Sign-off's per-instance power at tt split by cell group, with the clock tree by level, the SRAM ports' access rates and the spare cells (instance names beginning `spare_`) as a group of their own with their area (also run by `make signoff`) |
| `make spare-picture` | `runs/spares.png`, the layout picture dimmed with each spare island of `build/dpi_classifier/views/dpi_classifier_spares.csv` boxed and named |
| `make interface-slack` | The worst setup slack at ss and hold slack at ff, in func and shift, from and to the ports of each interface on the final database and its SPEF, with the worst path or the reason for no path and the port buffers by master, in `reports/6_final_interfaces.rpt` (INTERFACE_DB and INTERFACE_SPEF can name another build; also run by `make signoff`) |
| `make region-report` | The x range of each unit's registers against the floorplan's regions |
| `make scan-input-check` | Shows that each scan_in reaches only the SCD pins of scan flops, through buffers, which the functional false path from scan_in requires (final database by default, `CHECK_DB=build/dpi_classifier/3_place.odb` for the placed one) |
| `make model` | The Murphi models of the session protocol and pipeline |
| `make test-withdrawn` | Shows that an instance of the withdrawn macro fails the flow |
| `make eco-plan` | The metal-only plan of the change named by ECO_PATCH on the spare cells of the base layout (ECO_BASE_DIR, default `build/dpi_classifier`, or ECO_BASE_NETLIST and ECO_BASE_DB): the changed flops, each decided by simulation or ABC, a few patch points rebuilt from existing nets and the spare gates of the nearest island, and `build/dpi_classifier_eco/eco_plan.tcl` for `flow/eco/apply.tcl`, kept only when ABC proves it against the patched synthesis; each net's predicted load against 0.85 of its driver's limit at ss is reported in `reports/eco_loads.rpt`, and patches are placed and repaired to lower it |
| `make eco-source`, `make eco-synth` | The patched copy of the sources in `build/eco/src` (ECO_PATCH, for example `eco/NAME.patch`, on rtl/, tb/ and design.json) and its synthesis by the flow's own script. The ECO targets of this table, `make eco-picture` aside, stop with an error before any stage when ECO_PATCH names no file, and `make eco-signoff` also when ECO_CONFIG names none |
| `make eco-apply` | `flow/eco/apply.tcl`: the plan connected on the base's final database, the touched nets routed again on met1 to met4 (up to six attempts: after DRT-1231, or with the cut place blocked of a pin via that no li1 step can bring inside its pin), antenna rounds and the spare buf_8 for a pin still over the rule, pin vias whose li1 pads lie past their pins moved back to the base's place or inside the pin (`flow/eco/li1_pads.tcl`, report `reports/eco_li1_pads.rpt`), metal fill laid again; `build/dpi_classifier_eco/6_final.*` |
| `make eco-gds`, `make eco-views`, `make eco-timing` | The ECO's GDS, its hand-off views a corner a session, and its own extraction with slack, slew and capacitance (`reports/eco_timing.rpt`) |
| `make eco-spares`, `make eco-picture` | The spare list of the ECO with each spare's use, counts by island and master, and `runs/eco_spares.png` marking the used spares and rerouted nets |
| `make eco-mask-check` | XOR of every GDS layer outside mcon to met4 against the base |
| `make eco-signoff` | `signoff run` of the change's configuration (ECO_CONFIG, for example `signoff/NAME.toml`) with `--record`, and the project's own checks pointed at the ECO build |
| `make test-eco-plan` | Shows on synthesized netlists that the plan proof passes a plan that changes nothing and fails on a wrong plan and on the base netlist, with `tests/cases/eco_node_pair_reverse.patch` (release 1.2's AHB slave) as the change |
| `make test-eco-loads` | Shows that the load check of `flow/eco/loads.py` fails a far spare input on a nor3_1 output and passes it on the net's buf_2 copy |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Every OpenROAD stage runs on THREADS threads (default 8),
and a run record names its count. The stages repeat exactly at a fixed
count: two clean checkouts built at 10 threads (run-8 and run-9) wrote
byte-identical synthesis, placement, clock-tree and detailed-route
databases (md5), and the placement, clock-tree and detailed-route ones
equal run-7's, whose stages ran at 8 and 14 threads.

## Documents

- `doc/plan.rst`: the block specification (units, pipeline, floorplan, clocks, resets, memories)
- `doc/interface.rst`: ports, records, tables, registers and resets, for verification
- `doc/integration.rst` (with the generated `doc/pin_table.rst`) and `doc/bank_map.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/model.rst`: the model checking of the session protocol
- `doc/release.rst`: release 1.2.1, not signed off: the defect, the change, the masks, figures against 1.2 (run-22), what is missed; release 1.2's note is this file as of commit 7cac8f0

## Open items and known weaknesses

Release 1.2 has nothing open in sign-off. signoff/pending holds two rows,
of release 1.2.1's configuration: the slew miss and the frozen check's li1
item (a row that begins 'tool:'). Open or partly done, and the weaknesses
found by the runs or by reading them:

- Release 1.2.1 is not signed off. Its release run (run-22, commit
  5ff613f) ended SIGNOFF OPEN on the two rows of signoff/pending, with
  every project check passed: it misses the slew limit on four of the
  patch's nets (15 pins at ss, 3 at tt, worst 1.401 ns) after three
  attempts, and power by 0.0006 mW by the spare cells' own power. A
  release run takes about two hours (run-22: 119 min, run-21: 141), and
  the release bars about 20 minutes more.
- The planner's choice between equal repairs followed Python's string
  hashing up to commit 5ff613f (run-21 and run-20 planned patch 5
  differently from the same inputs), so ce34f84 and earlier rebuild to
  one of two plans. From 5ff613f on it takes run-20's (run-22).
- The slew miss: the x1 drivers of _01970_, _12988_, _12241_ and _15933_
  in the AHB slave lie 112 to 230 um from the nearest island with free
  gates (sess_0). An island nearer that logic is a change of the base
  layers; patch points whose literals have stronger drivers need a
  planner that weighs the drivers. Neither was tried. Moving the routes
  up does not mend the worst net: in run-22 the nets with most of their
  wire on met3 have the most capacitance per um (_01970_ 0.236 fF per
  um at ss, 70% on met3), and its o221ai_1 would need under about 0.09
  (`runs/eco-electrical-2.rst`, from `scripts/net_layers.py`).
- frozen's li1 item counts every new mcon via as a change on li1, so a
  change that connects a spare pin cannot pass it; `make eco-mask-check`
  (GDS XOR of li1 and every layer outside mcon to met4) stands in.
- The ECO route destroys the whole wire of every touched net, and the
  router changed 43 other nets in run-22 (16 with run-21's plan), clock
  nets among them, on met1 to met4; the li1 pad step then moved 7 pin
  vias, after one attempt with a blocked via place (run-22).
- `make eco-plan` reports the nets whose predicted load exceeds 0.85 of
  their driver's limit and keeps the plan; its load model (0.21 fF per um,
  1.1 times the spanning tree) was fitted on this design's first trial.
- The planner picks spare gates by distance alone and cannot share logic
  between patch points: patches 4 to 6 each rebuild the unpaired-high-word
  term. Its own proof covers functional mode with flops matched by name;
  sign-off's equiv check is the judge.
- After the plan, net _16062_ has neither driver nor load (the dead gate's
  output is cut), and one moved pin is the input of a repair buffer
  (load_slew9729).

- The clk tree of the routed database came to the ECO stage at 0.746 /
  0.438 / 0.276 ns of skew at ss / tt / ff, outside the plan's targets.
  The cause is the session cluster's gate tap net, which feeds the rule
  walker's context gates in the West region from x 1,197 um: routed, its
  loads saw 0.601 ns of slew at ss, and its branch came 0.4 ns late
  (runs/run-17.rst, section 3). The ECO stage then matched every tap to it
  with 27 tap stages, which raised the mean insertion at ss to 3.965 ns
  (bound 4.00) and the power by 0.22 mW. A tap of its own for those gates,
  or the branch stages placed with their branch, is the next step; neither
  was run.
- Power is 63.94 mW, 0.12 mW over release 1.1's 63.82 mW (the spares draw
  2.5 nW), for the ECO stage's delay stages above.

- The ECO stage's power recovery round is taken out of the flow. It
  stopped OpenROAD with signal 11 in `global_route -end_incremental`,
  after destroying the nets of the buffers that it removed while the route
  was incremental (runs/trial-recover.rst). A round that keeps those nets
  until after the route was not judged.
- 107 of the 449 register clock nets keep a clkbuf_16 driver, because a
  clkbuf_8 would break the clock stage's leaf slew limit of 0.17 ns at ss
  there (342 are clkbuf_8; release 1.1: 281 and 169).
- With the register drivers resized, the hclk skew rose from 0.109 to
  0.245 ns at ss in the final database (target 0.35 ns).
- A spare flop's clock pin is tied: a metal-only change that uses one joins
  it to a clock leaf, which moves that leaf's delay by one load, and to a
  scan chain by cutting one link (block specification, section 7.6). No
  such change has been made or signed off.
- The SRAM clock pins arrive up to 0.53 ns after the registers' mean at
  ss in run-18; the rule macros are 0.40 ns late on purpose.
- The repair after the antenna diodes is left to the ECO stage by default
  (ROUTE_ANTENNA_REPAIR=1 runs it), because its incremental route stopped
  on GRT-0232 on the gated design (design review R26).
- A mutant of a first form of the AHB slave's clock gating (a term of the
  capture gate's enable stuck at 1) survived the bench, which has no case
  that tells when the high word of a table read completes. That form is not
  in the current RTL, and the bench is locked.
- The placer follows the netlist, not the plan's regions: the logic lies in
  the western half and the channel. Fences for the walk lanes and contexts
  were tried and not kept (runs/trial-fence.rst).
- The cell count is about 60% of the planned 35,000 at the top of the WALKS
  range, because a context is smaller than the estimate assumed.
- The session pipeline model is cut down to a queue of 2 and one-step walks
  to stay under five minutes (`doc/model.rst`).
- The IR figures rest on 5 mW per SRAM and on the chip feeding every met5
  strap at both die edges (`doc/integration.rst`, section 4).
- The SRAM has a typical Liberty view only, so every timing figure on a
  macro path is an estimate (10% derate on the macro).
