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

The picture is the final GDS of run-5, commit 6b7c0f1 (fill shown, supply
straps left out).

**Status: not signed off.** The full flow runs from the sources to a routed,
filled layout, GDS and hand-off views (run-5). `make signoff` has run to its
verdict on them: setup and hold at every corner, DRC, LVS, routing, antennas,
crossings, equivalence, the RTL comparison, gate-level simulation, power and
IR drop pass. Open: 249 pins break the 0.75 ns slew limit at the slow corner
(most at antenna diodes) and two pins their capacitance limit, and 22
register clock pins see more than 150 ps of slew at the typical corner. A
second sign-off run on the same database, with `signoff/pending` holding
those two items, ended SIGNOFF OPEN with 27 checks passed (its figures are
in `runs/signoff.csv`).

**RTL freeze** is declared at commit d487102. The outline was fixed there from
the synthesized and scan-replaced cell area (0.174 mm2 of cells and 1.526 mm2
of macros at 46%): die 3,624 by 1,047.2 um (3.795 mm2), core 3,603.64 by
1,025.44 um (3.695 mm2), derived in `doc/plan.rst`, section 7.1. From then on
an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Targets and results

Each figure names the run that produced it. Runs are recorded in `runs/`;
sign-off figures are also in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, extracted | 13.33 ns, 0.4 ns uncertainty, no negative slack | +0.051 ns | run-5 sign-off, 6b7c0f1 |
| Fabric clock, extracted | 20 ns, 0.6 ns uncertainty | met | run-5 sign-off, 6b7c0f1 |
| Hold at ss and ff, extracted | 50 ps uncertainty | +0.099 ns | run-5 sign-off, 6b7c0f1 |
| Clock-pin slew at typical | at most 150 ps | 188.75 ps at ahb_hrdata[30]/CLK, 22 of 3,708 pins over | run-5 sign-off, 6b7c0f1 |
| Port registers from the mean clock arrival | 500 ps (3% with macros) | passes (port_skew_ns 0.415) | run-5 sign-off, 6b7c0f1 |
| clk insertion delay and skew (registers) | none stated | mean 2.276 / 1.272 / 0.864 ns, skew 0.845 / 0.446 / 0.291 ns at ss / tt / ff | run-5, tests/clock_report.tcl |
| hclk insertion delay and skew | none stated | mean 1.226 / 0.695 / 0.477 ns, skew 0.267 / 0.150 / 0.101 ns | run-5, tests/clock_report.tcl |
| Global route | no overflow | 0 overflow, 2.14 m of wire | run-5, 6b7c0f1 |
| Detailed route and antennas | no violation | 0 router violations, 0 antenna nets; sign-off routing and antenna pass | run-5 sign-off, 6b7c0f1 |
| Slew and capacitance, extracted | Liberty and 0.75 ns | 249 pins over 0.75 ns at ss (worst 1.855 ns at antenna diodes); 2 pins over capacitance | run-5 sign-off, 6b7c0f1 |
| LVS | clean | passes (SRAMs as black boxes) | run-5 sign-off, 6b7c0f1 |
| DRC | clean | passes (KLayout deck; density not checked, SRAMs as black boxes) | run-5 sign-off, 6b7c0f1 |
| Static IR drop, 5 mW per SRAM, fed at the met5 pins | at most 3% per rail | 0.039% (0.698 mV), power 86.7 mW at tt | run-5 sign-off, 6b7c0f1 |
| Equivalence and RTL comparison of the final netlist | proved | pass (scan_en = 0) | run-5 sign-off, 6b7c0f1 |
| Gate-level bench on the netlists | every run passes | passes | run-5 sign-off, 6b7c0f1 |
| Clock-domain crossings | every crossing listed and of its scheme | pass | run-5 sign-off, 6b7c0f1 |
| Scan shift and four-state checks on the final netlist | every chain shifts; no unknown control output | pass (8 chains; 5 outputs known from cycle 10) | run-5, make signoff |
| Verdict latency | at most 19 cycles | 18 cycles (RTL) | bench +test=latency, 81a507d |
| Tree step | exactly 2 cycles | 2 cycles (RTL) | bench +test=latency, 81a507d |
| Session turnaround, records of two requests of one session at depth 6 | 14 cycles (2d + 2, the later request issues at the write-back and takes the entry by forwarding) | 15 cycles (RTL), the session run fails | make bench, fb9ca49 |
| Throughput | at most 6.0 cycles per verdict | 5.995 (RTL) | bench +test=workload, 81a507d |
| Starting utilization | 46% | 46.0% at the floorplan | place-2, da96201 |
| Cells | about 35,000 (ceiling 70,000) | 19,220 after synthesis at WALKS 12 | place-2, da96201 |
| AHB wait, table access | at most 20 hclk cycles | 16 under full traffic (RTL), asserted in every bench run | bench +test=tree_load, 81a507d |
| Function checks | lock, design, bench, coverage, mutants | PASS (coverage 3/3, mutants 2/2) | run-5 sign-off, 6b7c0f1 |

The layout is flat, one hardened level, so flat timing across a hierarchy
does not apply. The SRAM has a typical Liberty view only, so every timing figure that
includes a macro path is an estimate (10% derate on the macro).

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
| `make finish` | Clock tree, routing, the ECO stage (up to two repair rounds on extracted parasitics; ECO_REPAIR=0 skips it), fill, final database, netlist and GDS |
| `make handoff` | The hand-off views in `build/dpi_classifier/views/` (GDS, abstract LEF, Liberty per corner, LVS netlist, SPEF per corner, SDC per mode), then the view check and the pin-table check |
| `make signoff` | The whole level from the sources to GDS and the views, then `signoff run --record` (on SIGNOFF_JOBS cores, default 8) and the project's own checks: the bench figures of the final netlist, the worst paths by loop, the scan shift and four-state checks on the final netlist, the clock targets of `doc/plan.rst` section 7.5, the floorplan check, the view check and the pin table |
| `make model` | The Murphi models of the session protocol and pipeline |
| `make test-withdrawn` | Shows that an instance of the withdrawn macro fails the flow |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files. Every OpenROAD stage runs on THREADS threads (default 8),
and a run record names its count. The stages repeat exactly at a fixed
count: two clock-tree runs of one placement at 4 threads wrote
byte-identical databases (trial on run-5's netlist, commit 9585614).

## Documents

- `doc/plan.rst`: the block specification (units, pipeline, floorplan, clocks, resets, memories)
- `doc/interface.rst`: ports, records, tables, registers and resets, for verification
- `doc/integration.rst` (with the generated `doc/pin_table.rst`) and `doc/bank_map.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/model.rst`: the model checking of the session protocol

## Open items and known weaknesses

- The sign-off misses of run-5 stand in `signoff/pending`, one row each:
  slew and capacitance (most slew misses at antenna diodes that repair at
  global route inserted), and clock-pin slew on 22 registers at the typical
  corner. run-4 (runs/run-4.rst) had the opposite balance: fewer slew misses
  but setup at -0.185 ns.
- The clock taps are matched on the placement estimate, which puts the
  latency at 3.5 ns where routing gives 2.3 ns, unevenly by region: routed,
  the SRAM clock pins come 0.37 ns before the registers' mean and the western
  registers 0.35 ns after the session cluster (slow corner). Matching again
  at global route was tried and dropped (runs/run-4.rst).
- The project's clock report (tests/clock_report.tcl) gives 0.123 ns as the
  worst register clock-pin slew at the typical corner, where sign-off gives
  191.6 ps at ahb_hrdata[30]/CLK; the difference is not yet explained, so
  the report's slew lines are not used as figures.
- The ECO round is guarded: it stands only if extracted setup and hold are
  no worse and its detailed route completes. On run-3 it would have made
  setup worse; on run-4 it gained 0.10 ns; on run-5 its detailed route
  stopped (DRT-1231) and the round was rejected. It repairs on parasitics
  extracted before its own changes.
- The placer follows the netlist, not the plan's regions: the logic lies in
  the western half and the channel. Fences for the walk lanes and contexts
  were tried and not kept (runs/trial-fence.rst).
- The cell count is about half the planned 35,000 at the top of the WALKS
  range, because a context is smaller than the estimate assumed.
- The bridge's capture enable stuck at one, the one mutant that survived
  before, is caught by the reset run: an hresetn of exactly 100 ns, 61 ns
  after a node write's address phase at the longest waits behind aligned
  bank-0 walks, lets the first transfer after release reach the abandoned
  write.
- The session read of a second ADU of one session is forwarded from the
  write-back register in the cycle of the write (design review R9); the
  session pipeline model follows that RTL, cut down to a queue of 2 and
  one-step walks to stay under five minutes (`doc/model.rst`). The issue
  window now also sees the write-back of the same cycle, a deeper path.
