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

The picture is the final GDS of run-9 (commit a1cddc0; fill shown,
supply straps left out).

**Status: release 1.0, commit a1cddc0.** run-9 (`runs/run-9.rst`) ran one
`make signoff THREADS=10 SIGNOFF_JOBS=10` from a clean checkout of commit
a1cddc0 to **SIGNOFF PASS**, 29 checks passed, signoff/pending empty, with
every one of the project's own checks passing (exit 0), and `signoff run
signoff/dpi_classifier.toml --release` then passed on the same clone
(SIGNOFF PASS, 30 checks passed, in 26 minutes). Setup +0.076 ns at ss in func (+8.352 ns in shift), hold
+0.032 ns at ff, no slew or capacitance miss at any corner in either mode,
and the clock targets of the plan met at every corner (clk skew 0.361 ns at
ss). The release is described in `doc/release.rst`: its contents, known
limitations and the checks that were skipped, waived or estimated.

**Work toward release 1.1 (power recovery) is in progress, and the current
commit is not signed off.** Release 1.0 stays the signed-off release and
rebuilds from commit a1cddc0. The changes since then (the unused SRAM port's
clock held low, a clock tree sized from its loads, wider clock gating, and
matching of the gated branches in the clock stage) have been run twice from
clean checkouts. run-10 (b799f52, without the wider gating) came to 69.38 mW
at tt, but no ECO round stood and sign-off failed on slack and electrical.
run-11 (ea2e556, with it) stopped in the global-route stage. signoff/pending
lists what they left open, and the section "Power" below gives the figures.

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
The bench (locked) passes with its figures unchanged on the RTL of
bf6ee2c, of the gating commits taken together, and of d52eed9; the gating
commits were not run one by one.

## Targets and results

Each figure names the run that produced it. Runs are recorded in `runs/`;
sign-off figures are also in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, extracted | 13.33 ns, 0.4 ns uncertainty, no negative slack | +0.076 ns in func; shift +8.352 ns | run-9 sign-off, a1cddc0 |
| Hold at ss and ff, extracted | 50 ps uncertainty | +0.032 ns (ff) | run-9 sign-off, a1cddc0 |
| Clock-pin slew at typical | at most 150 ps | passes (register worst 111.73 ps) | run-9 sign-off, a1cddc0 |
| Port registers from the mean clock arrival | 500 ps | passes (worst 0.179 ns on clk, 0.201 ns on hclk, at ss) | run-9 sign-off, a1cddc0 |
| clk skew and insertion delay, registers | plan 7.5: skew 0.45 / 0.28 / 0.20 ns, mean 4.00 / 2.30 / 1.60 ns at ss / tt / ff | skew 0.361 / 0.247 / 0.152 ns, mean 3.755 / 2.110 / 1.398 ns | run-9, tests/clock_report.tcl in make signoff |
| hclk skew and insertion delay | plan 7.5: skew 0.35 / 0.22 / 0.16 ns, mean 2.60 / 1.50 / 1.10 ns | skew 0.290 / 0.172 / 0.112 ns, mean 2.373 / 1.361 / 0.897 ns | run-9, tests/clock_report.tcl in make signoff |
| Global route | no overflow | 0 overflow before the repairs (2.23 m); the repair after the antenna diodes may end with overflow, which the detailed route cleared | run-9, a1cddc0 |
| Detailed route and antennas | no violation | 0 router violations, 0 antenna nets; sign-off routing and antenna pass | run-9 sign-off, a1cddc0 |
| Slew and capacitance, extracted | Liberty and 0.75 ns | no pin over at any corner in either mode | run-9 sign-off, a1cddc0 |
| LVS | clean | passes (SRAMs as black boxes) | run-9 sign-off, a1cddc0 |
| DRC | clean | passes (KLayout deck; density not checked, SRAMs as black boxes) | run-9 sign-off, a1cddc0 |
| Static IR drop, 5 mW per SRAM, fed at both die edges | at most 3% per rail, 1% of it for the block | 0.22% (3.95 mV) on VDD, 0.21% (3.85 mV) on VSS | run-9 sign-off, a1cddc0 |
| Equivalence of the final netlist | proved | pass | run-9 sign-off, a1cddc0 |
| Gate-level bench on the netlists | every run passes | passes (24 of 24) | run-9 sign-off, a1cddc0 |
| Clock-domain crossings | every crossing listed and of its scheme | pass | run-9 sign-off, a1cddc0 |
| Scan shift and four-state checks on the final netlist | every chain shifts; no unknown control output | pass (8 chains of 571, 571, 571, 568, 571, 567, 572 and 229 flops; 5 outputs known from cycle 10) | run-9, make signoff |
| Verdict latency | at most 19 cycles | 18 cycles on the RTL and on the final netlist (4 starts) | run-9 sign-off, a1cddc0 |
| Tree step | exactly 2 cycles | 2 cycles on the RTL and on the final netlist | run-9 sign-off, a1cddc0 |
| Session turnaround, two requests of one session at depth 6 | 14 cycles (2d + 2) | 14 cycles on the RTL and on the final netlist | run-9 sign-off, a1cddc0 |
| Throughput | at most 6.0 cycles per verdict | 5.995 on the RTL and on the final netlist | run-9 sign-off, a1cddc0 |
| Starting utilization | 46% | 46.0% at the floorplan | place-2, da96201 |
| Cells | about 35,000 (ceiling 70,000) | 21,689 after synthesis at WALKS 12; 20,225 counted by sign-off's size check | run-9 sign-off, a1cddc0 |
| AHB wait, table access | at most 20 hclk cycles | 16 under full traffic (RTL), asserted in every bench run | bench +test=tree_load, 81a507d |
| Function checks | lock, design, bench, coverage, mutants | PASS (coverage 3/3, mutants 2/2) | run-9 sign-off, a1cddc0 |

## Power

Sign-off's power at tt on the workload run, split by cell group with
`make power-groups` (tests/power/power_groups.tcl). Release 1.0 is run-9;
run-10 is the first clean-checkout run of the sized clock tree, whose
sign-off failed on slack and electrical, so its figures are not a release's.

| Group | Release 1.0 (run-9) | run-10 (b799f52) |
|---|---|---|
| Clock-net drivers | 12.08 mW (742 cells) | 6.63 mW (562 cells) |
| Clock-tree dummy loads | 1.70 mW (485 cells) | none |
| Clock gates | 0.06 mW (26) | 0.06 mW (26) |
| Flip-flops behind a gate | 0.13 mW (1,614) | 0.13 mW (1,614) |
| Free flip-flops | 7.89 mW (2,606) | 7.88 mW (2,606) |
| SRAMs, Liberty | 23.14 mW | 11.63 mW |
| SRAMs, specification (5 mW each) | 40.00 mW | 40.00 mW |
| Data buffers, inverters, delay cells | 2.70 mW | 2.62 mW |
| Other logic | 0.45 mW | 0.44 mW |
| Total (sign-off power_mw) | 88.16 mW | 69.38 mW |

The targets of the power work are at most 80.0 mW in all and 6.0 mW in the
clock-net drivers, with every target of release 1.0 held. run-11's netlist
puts 3,021 of the 4,220 flops behind 46 gates (block plan, section 6), but
that run did not reach a power figure.

The layout is flat, one hardened level, so flat timing across a hierarchy
does not apply. The SRAM has a typical Liberty view only, so every timing
figure that includes a macro path is an estimate (10% derate on the macro).
The register tests show each table as 512 contiguous 64-bit entries on the
RTL and on the final netlist (+test=registers, run-9 sign-off bench and
gate-level simulation).

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, GNU
make, jq, and the sky130A kit under `$PDK_ROOT` with OpenROAD-flow-scripts
under `$FLOW_HOME` (its sky130hd platform files are read in place).
`make model` also needs rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: function checks of the sign-off tool (lock, design, bench, coverage, mutants) and the flow through placement with its checks and the early sign-off |
| `make bench` | The bench on the RTL through `signoff run --only lock,design,bench` |
| `make place` | Setup (removes the withdrawn 512x32 macro from the kit, makes run-time copies), synthesis, floorplan, placement |
| `make finish` | Clock tree, global route with its repairs and antenna repair (`make global`), detailed route and antenna rounds in a session of their own (`make route`), the ECO stage (up to three rounds on extracted parasitics, each balancing clk and repairing, kept only if it makes nothing worse, then a power recovery round that downsizes cells with slack and takes out short repair buffers, kept only if setup and hold stay at +0.076 and +0.050 ns (or no lower than before) and slew, capacitance and clk skew get no worse, run only with ECO_RECOVER=1; ECO_REPAIR=0 skips the whole stage), fill, final database, netlist and GDS |
| `make handoff` | The hand-off views in `build/dpi_classifier/views/` (GDS, abstract LEF, Liberty per corner, LVS netlist, SPEF per corner, SDC per mode), then the view check and the pin-table check |
| `make signoff` | The whole level from the sources to GDS and the views, then `signoff run --record` (on SIGNOFF_JOBS cores, default 8) and the project's own checks: the bench figures of the final netlist, the worst paths by loop, the scan shift and four-state checks on the final netlist, the clock targets of `doc/plan.rst` section 7.5, the floorplan check, the view check and the pin table |
| `make power-groups` | Sign-off's per-instance power at tt split by cell group, with the clock tree by level and the SRAM ports' access rates (also run by `make signoff`) |
| `make region-report` | The x range of each unit's registers against the floorplan's regions |
| `make model` | The Murphi models of the session protocol and pipeline |
| `make test-withdrawn` | Shows that an instance of the withdrawn macro fails the flow |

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
- `doc/release.rst`: release 1.0: contents, checks skipped, waived or estimated, known limitations

## Open items and known weaknesses

Release 1.0 has nothing open in sign-off; its limitations are listed in
`doc/release.rst`. The current commit has the open rows of signoff/pending
(from run-10 and run-11). The weaknesses below were found by the runs or by
reading them.

- run-11 stopped in the global-route stage: its first antenna repair put in
  1,637 diodes and the incremental route of their nets stopped on GRT-0232.
  With congestion allowed there (commit dede60c), a trial from the same
  clock-tree database went on to 2,388 diodes and stopped on GRT-0232 one
  incremental route later, and a second trial with about half the diodes
  stopped there too. The first global route's overflow sits at the channel
  edge of u_sess_b1_hi. With that margin and the repair after the diodes
  left to the ECO stage, a third trial ended the stage (45 slew pins left)
  and its detailed route came to 0 violations; its antenna rounds, ECO and
  sign-off have not run, and those two settings are not committed.
- In run-10 the ECO stage's first round of clock stages made verdict_data[0]
  0.36 ns late, and the third round was rejected on scan_en-to-SCE hold
  paths that sign-off does not time. The stage now judges hold in
  sign-off's two modes (commit 8e766aa); a trial on run-10's routed
  database let round 3 stand at +0.039 ns of setup and +0.047 ns of hold,
  short of the +0.076 and +0.050 ns that the power work must hold.
- The ECO stage's power recovery round (flow/dpi_classifier/recover.tcl) runs
  only with ECO_RECOVER=1: on release 1.0's ECO database it resized 1,447
  cells and removed 794 buffers, and no whole ECO stage with it has been
  judged.
- A mutant of a first form of the AHB slave's clock gating (a term of the
  capture gate's enable stuck at 1) survived the bench, which has no case
  that tells when the high word of a table read completes. That form is not
  in the current RTL (its gates were taken out for the hclk insertion
  delay), and the bench is locked.
- The port buffers that placement inserts are clkdlybuf4s15_1 delay cells
  (182 input and 77 output buffers in run-9, run-10 and run-11):
  buffer_ports chooses them itself, and the port_buffer setting is not
  passed to it.

- Hold margin is thin: +0.032 ns at ff (run-9), on scan-chain links between
  walk registers, after the ECO stage's clock balance moved their clock
  leaves (run-8 without it: +0.097 ns). Setup margin is +0.076 ns at ss.
- The clock stage matches its taps on the placement estimate; the match on
  routed parasitics is the ECO stage's (block plan, section 7.5), which put
  19 delay stages into the clk tree in run-9.
- The global-route estimate read setup 0.68 ns better than the routed
  extraction in run-7 (0.43 ns in run-6); sizing on extracted wires in the
  ECO stage closes it.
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
