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

The picture is the final GDS of run-4, commit e745849 (fill shown, supply
straps left out).

**Status: not signed off.** The full flow runs from the sources to a routed,
filled layout, GDS and hand-off views (run-4). `make signoff` has run to its
verdict on them, SIGNOFF OPEN with 25 checks passed: DRC, LVS, routing,
antennas, equivalence, the RTL comparison, gate-level simulation, power and
IR drop pass; setup at the slow corner
misses by 0.185 ns on the walk loop, 119 pins break the slew limit at the
slow corner, 12 hclk registers see more than 150 ps of clock slew at the
typical corner, and one clock-domain crossing fails because a scan chain ends
on a synchronizer's first stage. Each miss is a row of `signoff/pending`, and
the table below names its run.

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
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, extracted | 13.33 ns, 0.4 ns uncertainty, no negative slack | -0.185 ns, TNS -0.678 ns, 7 of 7,777 endpoints (walk loop into the rule macros' addr0) | run-4 sign-off, e745849 |
| Fabric clock, extracted | 20 ns, 0.6 ns uncertainty | met (hresetn recovery +5.53 ns at tt) | run-4 sign-off, e745849 |
| Hold at ss and ff, extracted | 50 ps uncertainty | +0.071 ns | run-4 finish, e745849 |
| Clock-pin slew at typical | at most 150 ps | 191.6 ps at ahb_hrdata[30]/CLK, 12 of 3,708 pins over | run-4 sign-off, e745849 |
| Port registers from the mean clock arrival | 500 ps (3% with macros) | passes; 0.408 ns at ss by the project's clock report | run-4, e745849 |
| clk insertion delay and skew (registers) | none stated | mean 2.274 / 1.270 / 0.863 ns, skew 0.850 / 0.448 / 0.292 ns at ss / tt / ff | run-4, tests/clock_report.tcl |
| hclk insertion delay and skew | none stated | mean 1.226 / 0.695 / 0.477 ns, skew 0.267 / 0.150 / 0.101 ns | run-4, tests/clock_report.tcl |
| Global route | no overflow | 0 overflow, 2.15 m of wire | run-4, e745849 |
| Detailed route and antennas | no violation | 0 router violations, 0 antenna nets; sign-off routing and antenna pass | run-4 sign-off, e745849 |
| Slew and capacitance, extracted | Liberty and 0.75 ns | 119 pins over 0.75 ns at ss (worst 1.513 ns, hresetn tree); one SRAM dout0 at 28.94 of 27.56 fF | run-4 sign-off, e745849 |
| LVS | clean | passes (SRAMs as black boxes) | run-4 sign-off, e745849 |
| DRC | clean | passes (KLayout deck; density not checked, SRAMs as black boxes) | run-4 sign-off, e745849 |
| Static IR drop, 5 mW per SRAM, fed at the met5 pins | at most 3% per rail | 0.039% (0.698 mV), power 86.8 mW at tt | run-4 sign-off, e745849 |
| Equivalence and RTL comparison of the final netlist | proved | pass (scan_en = 0) | run-4 sign-off, e745849 |
| Gate-level bench on the netlists | every run passes | passes | run-4 sign-off, e745849 |
| Clock-domain crossings | every crossing listed and of its scheme | 1 fails: the hclk scan chain ends on u_irq_sync.meta | run-4 sign-off, e745849 |
| Verdict latency | at most 19 cycles | 18 cycles (RTL) | bench +test=latency, 81a507d |
| Tree step | exactly 2 cycles | 2 cycles (RTL) | bench +test=latency, 81a507d |
| Throughput | at most 6.0 cycles per verdict | 5.995 (RTL) | bench +test=workload, 81a507d |
| Starting utilization | 46% | 46.0% at the floorplan | place-2, da96201 |
| Cells | about 35,000 (ceiling 70,000) | 19,220 after synthesis at WALKS 12 | place-2, da96201 |
| AHB wait, table access | at most 20 hclk cycles | 16 under full traffic (RTL), asserted in every bench run | bench +test=tree_load, 81a507d |
| Function checks | lock, design, bench, coverage, mutants | PASS (coverage 3/3, mutants 2/2) | run-4 sign-off, e745849 |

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
| `make finish` | Clock tree, routing, the guarded ECO round (ECO_REPAIR=0 skips it), fill, final database, netlist and GDS |
| `make handoff` | The hand-off views in `build/dpi_classifier/views/` (GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | The whole level from the sources to GDS and the views, then `signoff run --record` (on SIGNOFF_JOBS cores, default 8), the scan shift check and the four-state check on the final netlist, the clock reports and the floorplan check; the skew and insertion delay at the port registers, the starting utilization and the AHB wait bound (asserted by the bench) are the targets that `signoff` does not measure |
| `make model` | The Murphi models of the session protocol and pipeline |
| `make test-withdrawn` | Shows that an instance of the withdrawn macro fails the flow |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.

## Documents

- `doc/plan.rst`: the block specification (units, pipeline, floorplan, clocks, resets, memories)
- `doc/interface.rst`: ports, records, tables, registers and resets, for verification
- `doc/integration.rst` and `doc/bank_map.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/model.rst`: the model checking of the session protocol

## Open items and known weaknesses

- The sign-off misses of run-4 stand in `signoff/pending`, one row each:
  setup on the walk loop, slew on the hresetn buffer tree and one SRAM
  output's capacitance, clock-pin slew on 12 hclk registers at the typical
  corner, and the hclk scan chain ending on a synchronizer's first stage.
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
  no worse. On run-3 it would have made setup worse; on run-4 it gained
  0.10 ns. It repairs on parasitics extracted before its own changes.
- The placer follows the netlist, not the plan's regions: the logic lies in
  the western half and the channel. Fences for the walk lanes and contexts
  were tried and not kept (runs/trial-fence.rst).
- The cell count is about half the planned 35,000 at the top of the WALKS
  range, because a context is smaller than the estimate assumed.
- One mutant survives the bench: the bridge's capture enable stuck at one.
  It shows only if a new transfer's fields change while an access abandoned
  by hresetn still waits in the core, which the 100 ns minimum reset and the
  4-cycle AHB patience do not allow in any run that was tried.
- The session read of a second ADU of one session comes one cycle after the
  write-back, so the RTL has no forwarding path; the session pipeline model
  checks the tighter timing of the plan, with forwarding.
