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
straps left out).

**Status: release 1.3 is not yet made.** This tree holds the sources and
flow of release 1.3: the node-pair change of release 1.2.1 in the RTL and
bench, clock taps by group and by bin along the channel, and spare islands
within 190 um of every design cell with met1 landings on their outputs.
No release run of it has passed: run-23, run-25 and run-26 stopped in the
global-route stage (GRT-0116, then DPL-0036 twice), run-24 reached
sign-off with SIGNOFF FAIL on setup (-0.126 ns on an AHB input path), hclk
register slew at tt and record, and run-27 came to the ECO stage with
-0.567 ns of setup and 1.080 ns of clk skew at ss and stopped in its third
round on GRT-0116 (`runs/run-23.rst` to `runs/run-27.rst`;
`doc/release.rst`). The last
signed-off layout is release 1.2 (commit 2c87a34, run-18, rebuilt from
that commit alone by run-19), and the last release is 1.2.1 (commit
5ff613f, run-22), which is not signed off.

## Targets and results

The table gives the specification's targets against release 1.2 (run-19,
`runs/run-19.rst`; sign-off figures also in `runs/signoff.csv`). Figures
marked as estimates rest on the SRAM macro's typical-only Liberty or on
5 mW per SRAM (integration notes, section 11).

| Target | Specification | Release 1.2 (run-19) |
|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, extracted, func | no negative slack, at least +0.172 ns | +0.192 ns, estimate |
| Hold at ff, extracted | at least +0.050 ns | +0.081 ns, estimate |
| Power at tt on the workload run | at most 63.82 mW plus the spares' own power | 63.94 mW, estimate, missed |
| Clock-net drivers, power at tt | at most 6.0 mW | 4.96 mW |
| Slew, capacitance, fanout, every corner and mode | no miss | none |
| clk skew before the ECO stage, ss / tt / ff | 0.45 / 0.28 / 0.20 ns | 0.746 / 0.438 / 0.276 ns, missed |
| Static IR drop, 5 mW per SRAM | at most 1% for the block | 0.170%, estimate |
| Final-netlist bench figures | latency 18, tree step 2, turnaround 14, 5.995 cycles per verdict | equal to the RTL's |
| DRC, LVS, antenna, routing, equivalence, gate-level bench | pass | pass |

## Using the repository

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, GNU
make, jq, patch, and the sky130A kit under `$PDK_ROOT` with
OpenROAD-flow-scripts under `$FLOW_HOME` (its sky130hd platform files are
read in place). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: lock, design, bench, coverage and mutants of the sign-off tool on the sources; beside them the flow through placement with its checks, the early sign-off and the ECO scripts' checks on their bad inputs |
| `make bench` | The bench on the RTL (`signoff run --only lock,design,bench`) |
| `make place` | Kit setup (removes the withdrawn 512x32 macro), synthesis, floorplan, placement with the spare islands and their reach check |
| `make finish` | Clock tree, global route with repairs and antenna diodes, detailed route with the spare output landings and antenna rounds, the ECO stage, fill, final database, netlist and GDS |
| `make handoff` | The hand-off views in `build/dpi_classifier/views/` (GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, spare list), the view check and the pin-table check |
| `make signoff` | Everything above, then `signoff run --record` and the project's own checks (bench figures of the final netlist, scan shift, four-state, scan inputs, clock targets, interface slack, power groups, floorplan, views, pin table); exits non-zero if any part failed |
| `make spare-picture`, `make picture` | `runs/spares.png` and `runs/layout.png` from the final GDS |
| `make eco-plan` ... `make eco-signoff` | The metal-only change named by `ECO_PATCH` and `ECO_CONFIG` on the spares of the built layout (block specification, section 7.6.1) |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Every OpenROAD stage runs on THREADS threads (default 8),
and the stages repeat exactly at a fixed count.

## Open items

- Release 1.3 has no passing release run (run-23 to run-27 above).
- The routed database comes to the ECO stage with clk skew over plan 7.5:
  0.521 / 0.316 / 0.203 ns at ss / tt / ff in run-24 and 1.080 / 0.650 /
  0.386 in run-27, against 0.45 / 0.28 / 0.20 (run-19: 0.746 / 0.438 /
  0.276). In run-24 the early branch was the issue window's queue gate,
  0.1 ns earlier once routed than on the clock stage's estimate, which
  already spread 0.392 ns. In run-27 the trunk net from the West repeater
  to the session repeater, which also feeds four taps along it, was routed
  to 0.898 ns of slew at ss, over the 0.75 ns limit, which the ECO stage
  does not split. The register and gate taps on the trunk's segments met
  the targets on release 1.2's placement (`runs/clock-tap-1.rst`), but not
  on release 1.3's.
- The AHB input paths to the read-data registers missed setup by 0.28 ns
  before the ECO stage in run-24, through a read-mux net of 0.344 pF, with
  the capture clock 0.375 ns before the mean hclk arrival of the port
  budget.
- Power: run-24's final database drew 64.73 mW (clock-net drivers 5.73 mW)
  against 63.82 mW plus the spares' own power.
- The global-route repair now splits long wires at 1,000 um instead of
  700, since its own legalization could not place three buffers over
  macros (DPL-0036, run-25 and run-26); the longer reach leaves more
  slew pins to the later repairs (33 on a trial's global-route estimate).
- The ECO stage needs far more than the 10 clock delay stages of release
  1.1 (57 in run-24, 63 in two rounds of run-27), and its row before the
  first round has 28 (run-24) and 46 (run-27) slew pins against at most 5.
  The slew after the antenna diodes is still left to it: the repair after
  the diodes stopped on EST-0104, and a new global route of the repaired
  design on GRT-0116 (`runs/clock-tap-1.rst`, section 4). In run-27 the
  incremental route of its third round stopped on GRT-0116.
- The ECO stage's scripts do not yet know the spare output landings of
  release 1.3: they take a spare output on a net as used (block
  specification, section 7.6.2).

## Earlier releases

Each is rebuilt by `make signoff` on a clean checkout of its commit, at the
thread count that its run record names (`THREADS=10 SIGNOFF_JOBS=10` for
run-9, 8 for the others). Its release note is `doc/release.rst` at the
commit named.

| Release | Commit | Run | Sign-off | Release note at |
|---|---|---|---|---|
| 1.2.1 | 5ff613f | run-22 | SIGNOFF OPEN, not signed off (slew missed; frozen li1 'tool:' row) | 933104f |
| 1.2 | 2c87a34 | run-18, rebuilt by run-19 | SIGNOFF PASS | 7cac8f0 |
| 1.1 | 2c74cd6 | run-14 | SIGNOFF PASS | 473787d |
| 1.0 | a1cddc0 | run-9 | SIGNOFF PASS | ec55cf2 |

## Documents

- `doc/plan.rst`: the block specification (units, pipeline, floorplan, clocks, resets, memories, spares)
- `doc/interface.rst`: ports, records, tables, registers and resets, for verification
- `doc/integration.rst` (with the generated `doc/pin_table.rst`) and `doc/bank_map.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/model.rst`: the model checking of the session protocol
- `doc/release.rst`: the release note
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
