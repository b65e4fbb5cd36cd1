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

The picture is the final GDS of run-14 (commit 2c74cd6; fill shown,
supply straps left out).

**Status: release 1.1, commit 2c74cd6.** run-14 (`runs/run-14.rst`) ran
one `make signoff THREADS=8 SIGNOFF_JOBS=8` from a clean checkout of commit
2c74cd6 to **SIGNOFF PASS**, 29 checks passed, signoff/pending
empty, with every one of the project's own checks passing (exit 0), and
`signoff run signoff/dpi_classifier.toml --release` then passed on the same
clone (SIGNOFF PASS, 30 checks passed, in 28 minutes). Power at tt on the workload run is 63.82 mW
(release 1.0: 88.16 mW), of which the clock-net drivers take 4.85 mW
(12.08 mW). Setup +0.111 ns at ss in func (+4.721 ns in shift), hold
+0.085 ns at ff, no slew or capacitance miss at any corner in either mode,
and the clock targets of the plan met at every corner. The release is
described in `doc/release.rst`: the changes from 1.0, its contents, the
checks that were skipped, waived or estimated, and known limitations.

**Release 1.0** (commit a1cddc0, run-9, 88.16 mW) is rebuilt from a clean
checkout of commit a1cddc0; its release note is `doc/release.rst` as of
commit ec55cf2.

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
sign-off figures are also in `runs/signoff.csv`. run-14 is release 1.1
(commit 2c74cd6).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, extracted | 13.33 ns, 0.4 ns uncertainty, no negative slack; release 1.0's +0.076 ns held | +0.111 ns in func; shift +4.721 ns | run-14 sign-off, 2c74cd6 |
| Hold at ss and ff, extracted | 50 ps uncertainty; at least +0.050 ns, the ECO stage's repair bound | +0.085 ns (ff) | run-14 sign-off, 2c74cd6 |
| Power at tt on the workload run (power_mw) | at most 80.0 mW (release 1.0: 88.16 mW) | 63.82 mW | run-14 sign-off, 2c74cd6 |
| Clock-net drivers, power at tt | at most 6.0 mW (release 1.0: 12.08 mW by the group script) | 4.85 mW (611 cells) | run-14, make power-groups |
| Flops behind a clock gate | the groups that hold most cycles | 3,021 of 4,220 (0.716), 46 gates; release 1.0: 1,614 | run-14, make power-groups |
| Clock-pin slew at typical | at most 150 ps | passes (register worst 114.09 ps) | run-14 sign-off, 2c74cd6 |
| Port registers from the mean clock arrival | 500 ps | passes (worst 0.065 ns on clk, 0.088 ns on hclk, at ss) | run-14 sign-off, 2c74cd6 |
| clk skew and insertion delay, registers | plan 7.5: skew 0.45 / 0.28 / 0.20 ns, mean 4.00 / 2.30 / 1.60 ns at ss / tt / ff | skew 0.265 / 0.163 / 0.112 ns, mean 3.593 / 2.018 / 1.331 ns | run-14, tests/clock_report.tcl in make signoff |
| hclk skew and insertion delay | plan 7.5: skew 0.35 / 0.22 / 0.16 ns, mean 2.60 / 1.50 / 1.10 ns | skew 0.109 / 0.066 / 0.047 ns, mean 2.115 / 1.205 / 0.784 ns | run-14, tests/clock_report.tcl in make signoff |
| clk skew of the routed database before the ECO stage | within 0.1 ns of plan 7.5's targets | 0.437 / 0.256 / 0.166 ns at ss / tt / ff | run-14, tests/clock_report.tcl on 5_route.odb |
| Delay stages that the ECO stage adds | a few | 10 (3 branch and 7 tap stages, in one round; release 1.0: 19) | run-14, ECO report |
| Global route | no overflow | 0 overflow in the first global route (2.17 m); the antenna repair's incremental route allows congestion, and the detailed route ended with 0 violations | run-14, 2c74cd6 |
| Detailed route and antennas | no violation | 0 router violations, 0 antenna nets; sign-off routing and antenna pass | run-14 sign-off, 2c74cd6 |
| Slew and capacitance, extracted | Liberty and 0.75 ns | no pin over at any corner in either mode | run-14 sign-off, 2c74cd6 |
| LVS | clean | passes (SRAMs as black boxes) | run-14 sign-off, 2c74cd6 |
| DRC | clean | passes (KLayout deck; density not checked, SRAMs as black boxes) | run-14 sign-off, 2c74cd6 |
| Static IR drop, 5 mW per SRAM, fed at both die edges | at most 3% per rail, 1% of it for the block | 0.170% (3.06 mV) on VDD, 0.159% (2.86 mV) on VSS | run-14 sign-off, 2c74cd6 |
| Equivalence of the final netlist | proved | pass | run-14 sign-off, 2c74cd6 |
| Gate-level bench on the netlists | every run passes | passes (24 of 24) | run-14 sign-off, 2c74cd6 |
| Clock-domain crossings | every crossing listed and of its scheme | pass | run-14 sign-off, 2c74cd6 |
| Scan shift and four-state checks on the final netlist | every chain shifts; no unknown control output | pass (8 chains of 571, 571, 571, 567, 568, 571, 572 and 229 flops; 5 outputs known from cycle 10) | run-14, make signoff |
| Verdict latency | at most 19 cycles | 18 cycles on the RTL and on the final netlist (4 starts) | run-14 sign-off, 2c74cd6 |
| Tree step | exactly 2 cycles | 2 cycles on the RTL and on the final netlist | run-14 sign-off, 2c74cd6 |
| Session turnaround, two requests of one session at depth 6 | 14 cycles (2d + 2) | 14 cycles on the RTL and on the final netlist | run-14 sign-off, 2c74cd6 |
| Throughput | at most 6.0 cycles per verdict | 5.995 on the RTL and on the final netlist | run-14 sign-off, 2c74cd6 |
| Starting utilization | 46% | 46.5% at the floorplan (floorplan check, target 46%; 46.0% before the gating at place-2, da96201) | run-14, make signoff |
| Cells | about 35,000 (ceiling 70,000) | 20,905 after synthesis at WALKS 12; 19,501 counted by sign-off's size check | run-14 sign-off, 2c74cd6 |
| AHB wait, table access | at most 20 hclk cycles | 16 under full traffic (RTL), asserted in every bench run | bench +test=tree_load, 81a507d |
| Function checks | lock, design, bench, coverage, mutants | PASS (coverage 3/3, mutants 2/2) | run-14 sign-off, 2c74cd6 |

## Power

Sign-off's power at tt on the workload run, split by cell group with
`make power-groups` (tests/power/power_groups.tcl). Release 1.0 is run-9,
release 1.1 is run-14.

| Group | Release 1.0 (run-9) | Release 1.1 (run-14) |
|---|---|---|
| Clock-net drivers | 12.08 mW (742 cells) | 4.85 mW (611 cells) |
| Clock-tree dummy loads | 1.70 mW (485 cells) | none |
| Clock gates | 0.06 mW (26) | 0.10 mW (46) |
| Flip-flops behind a gate | 0.13 mW (1,614) | 0.61 mW (3,021) |
| Free flip-flops | 7.89 mW (2,606) | 3.58 mW (1,199) |
| SRAMs, Liberty | 23.14 mW | 11.63 mW |
| SRAMs, specification (5 mW each) | 40.00 mW | 40.00 mW |
| Data buffers, inverters, delay cells | 2.70 mW | 2.62 mW |
| Other logic | 0.45 mW | 0.43 mW |
| Total (sign-off power_mw) | 88.16 mW | 63.82 mW |

The clock-net drivers fell with the sized tree (clkbuf_8 leaves, no dummy
loads, no clock buffer on a data net), the SRAMs' Liberty part with the
unused port's clock held low, and the free flip-flops with the wider gating.
By tree level, clk's levels 9 and 10 (359 of its 580 drivers) take 2.06 mW
of its 4.40 mW (runs/run-14.rst).

The layout is flat, one hardened level, so flat timing across a hierarchy
does not apply. The SRAM has a typical Liberty view only, so every timing
figure that includes a macro path is an estimate (10% derate on the macro).
The register tests show each table as 512 contiguous 64-bit entries on the
RTL and on the final netlist (+test=registers, run-14 sign-off bench and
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
| `make finish` | Clock tree, global route with its repairs and antenna repair (`make global`; the slew repair after the diodes only with ROUTE_ANTENNA_REPAIR=1), detailed route and antenna rounds in a session of their own (`make route`), the ECO stage (up to three rounds on extracted parasitics, each balancing clk and repairing, kept only if it makes nothing worse, then a power recovery round that downsizes cells with slack and takes out short repair buffers, kept only if setup and hold stay at +0.076 and +0.050 ns (or no lower than before) and slew, capacitance and clk skew get no worse, run only with ECO_RECOVER=1; ECO_REPAIR=0 skips the whole stage), fill, final database, netlist and GDS |
| `make handoff` | The hand-off views in `build/dpi_classifier/views/` (GDS, abstract LEF, Liberty per corner, LVS netlist, SPEF per corner, SDC per mode), then the view check and the pin-table check |
| `make signoff` | The whole level from the sources to GDS and the views, then `signoff run --record` (on SIGNOFF_JOBS cores, default 8) and the project's own checks: the bench figures of the final netlist, the worst paths by loop, the scan shift and four-state checks on the final netlist, the scan input check on the final database, the clock targets of `doc/plan.rst` section 7.5, the floorplan check, the view check and the pin table |
| `make power-groups` | Sign-off's per-instance power at tt split by cell group, with the clock tree by level, the SRAM ports' access rates and the spare cells (instance names beginning `spare_`) as a group of their own with their area (also run by `make signoff`) |
| `make spare-picture` | `runs/spares.png`, the layout picture dimmed with each spare island of `build/dpi_classifier/views/dpi_classifier_spares.csv` boxed and named |
| `make interface-slack` | The worst setup slack at ss and hold slack at ff, in func and shift, from and to the ports of each interface on the final database and its SPEF, with the worst path or the reason for no path and the port buffers by master, in `reports/6_final_interfaces.rpt` (INTERFACE_DB and INTERFACE_SPEF can name another build; also run by `make signoff`) |
| `make region-report` | The x range of each unit's registers against the floorplan's regions |
| `make scan-input-check` | Shows that each scan_in reaches only the SCD pins of scan flops, through buffers, which the functional false path from scan_in requires (final database by default, `CHECK_DB=build/dpi_classifier/3_place.odb` for the placed one) |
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
- `doc/release.rst`: release 1.1: changes from 1.0, contents, checks skipped, waived or estimated, known limitations

## Open items and known weaknesses

Release 1.1 has nothing open in sign-off, and signoff/pending is empty.
Of the power work, the sized tree, the wider gating, the power by group,
the targets and the documents are done, with the figures above. Open or
partly done, and the weaknesses found by the runs or by reading them:

- The ECO stage's power recovery round (flow/dpi_classifier/recover.tcl)
  runs only with ECO_RECOVER=1, and release 1.1 was built without it.
  A trial of the whole ECO stage with it, on the routed database of
  runs/trial-eco-12.rst (7 threads), let round 1 stand as in run-14; the
  recovery then resized 1,618 cells and took out 797 buffers (89 cells put
  back under its 0.106 ns guard, setup +0.111 ns before routing), and
  OpenROAD stopped with signal 11 in the route of its 3,825 nets, so no
  recovery figure has been judged. Release 1.1 meets its power targets
  without it.
- The ECO stage still adds 10 delay stages to the clk tree; before
  it the routed clk skew was 0.437 ns at ss, inside the plan's
  0.45 ns, and the stages take it to 0.265 ns.
- 281 of the 450 clock nets that drive registers are driven by
  clkbuf_16: they are the tree builder's own level buffers below the clock
  gates and the register taps ("_f_" and level-numbered names), which then
  drive registers directly, with a median of 8 registers; the
  clock stage's clkbuf_8 leaves drive the other 169. The clock-net
  drivers' power target is met all the same.
- The SRAM clock pins arrive at 3.446 to 4.042 ns at ss, up to 0.45 ns
  after the registers' mean of 3.593 ns (run-14); the rule macros are 0.40
  ns late on purpose, and the session macros' tap is no longer a target of
  the ECO's tap match (design review R27). Before the ECO, the session
  macros' tap net was routed about 2.4 mm for loads within 540 by 218 um;
  the ECO stage splits it.
- The repair after the antenna diodes is left to the ECO stage by default
  (ROUTE_ANTENNA_REPAIR=1 runs it), because its incremental route stopped
  on GRT-0232 on the gated design (design review R26).
- A mutant of a first form of the AHB slave's clock gating (a term of the
  capture gate's enable stuck at 1) survived the bench, which has no case
  that tells when the high word of a table read completes. That form is not
  in the current RTL (its gates were taken out for the hclk insertion
  delay), and the bench is locked.
- The port buffers that placement inserts are clkdlybuf4s15_1 delay cells
  (182 input and 77 output buffers in run-9 to run-11, 162 and 77 in
  run-14, beside 22 input buffers of buf_2 to buf_16): buffer_ports
  chooses them itself, and the port_buffer setting is not passed to it.
- The global-route estimate reads setup differently from the routed
  extraction (0.68 ns better in run-7); sizing on extracted wires in the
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
