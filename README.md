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

![placed layout](runs/layout.png)

The picture is the placed database of run place-3, commit 2470887 (supply straps left out).

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement are complete and pass CI. The full flow has routed the
design with no router violation and 4 antenna nets (run-3); no GDS of the full design and no whole sign-off run
exist yet, and the open items are listed in `signoff/pending` and in the
table below.

**RTL freeze** is declared at commit d487102. The outline was fixed there from
the synthesized and scan-replaced cell area (0.174 mm2 of cells and 1.526 mm2
of macros at 46%): die 3,624 by 1,047.2 um (3.795 mm2), core 3,603.64 by
1,025.44 um (3.695 mm2), derived in `doc/plan.rst`, section 7.1. From then on
an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Targets and results

Each figure names the run that produced it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV | 13.33 ns, 0.4 ns uncertainty | placed, ideal clocks: worst slack +0.330 ns, TNS 0 | place-2, da96201 |
| Fabric clock | 20 ns, 0.6 ns uncertainty | placed: met (hclk crossing +1.50 ns, hresetn recovery +6.38 ns) | place-2, da96201 |
| Hold at ss and ff | 50 ps uncertainty | placed: +0.099 ns at ff | place-2, da96201 |
| Setup after the clock tree | no negative slack | worst clk slack +0.984 ns, hold +0.150 ns | run-2, 757905f |
| Global route | no overflow | 0 overflow, 2.13 m of wire; after repair WNS -0.154 ns, TNS -0.324 ns, hold +0.133 ns | run-3, 45838c8 |
| Detailed route | no violation | 0 router violations; 137 antenna nets, 4 after the antenna round | run-3, 45838c8 |
| Routed setup and hold, extracted | no negative slack | not measured | open |
| Verdict latency | at most 19 cycles | 18 cycles (RTL) | bench +test=latency, 81a507d |
| Tree step | exactly 2 cycles | 2 cycles (RTL) | bench +test=latency, 81a507d |
| Throughput | at most 6.0 cycles per verdict | 5.995 (RTL) | bench +test=workload, 81a507d |
| Starting utilization | 46% | 46.0% at the floorplan | place-2, da96201 |
| Static IR drop, 5 mW per SRAM | at most 3% per rail | not measured | open |
| Cells | about 35,000 (ceiling 70,000) | 19,220 after synthesis at WALKS 12 | place-2, da96201 |
| AHB wait, table access | at most 20 hclk cycles | 16 under full traffic (RTL) | bench +test=tree_load, 81a507d |
| Function checks | lock, design, bench, coverage, mutants | PASS | signoff --only, 81a507d |
| Gate-level bench on the final netlist | every run passes | not run | open |
| DRC, LVS, antennas | clean | not run on a GDS; 4 antenna nets after the antenna round | run-3, open |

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
| `make finish` | Clock tree, routing, ECO, fill, final database, netlist and GDS |
| `make handoff` | The hand-off views in `build/dpi_classifier/views/` (GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | The whole level from the sources to GDS, then `signoff run`, the scan shift check, the four-state check, the clock reports and the floorplan check |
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

- The full flow has not yet produced a final database or GDS, and the whole
  sign-off run has not been made.
- At the typical corner the clock-pin slew exceeds 150 ps: the SRAMs' clk1
  pins reach 0.460 ns and register clock pins 0.197 ns (run-2).
- The placer follows the netlist, not the plan's regions: in place-2, 98% of
  the cells lay west of x = 2,000 um. Run-3 routes globally without overflow
  at a density of 0.50, but region guides by module are not written.
- The cell count is about half the planned 35,000 at the top of the WALKS
  range, because a context is smaller than the estimate assumed.
- One mutant survives the bench: the bridge's capture enable stuck at one.
  It shows only if a new transfer's fields change while an access abandoned
  by hresetn still waits in the core, which the 100 ns minimum reset and the
  4-cycle AHB patience do not allow in any run that was tried.
- The session read of a second ADU of one session comes one cycle after the
  write-back, so the RTL has no forwarding path; the session pipeline model
  checks the tighter timing of the plan, with forwarding.
