.. ===========================================================================
.. design_review.rst: design review findings of dpi_classifier
.. ===========================================================================

===================================
dpi_classifier: Design Review
===================================

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it step by step and recomputed its budgets. Each finding below was
fixed in the plan, and the interface specification fixes each of C1 to C4.
R9 to R13 were found after RTL freeze, against the RTL, the layout and the
requirements, R18 to R25 in the power table of release 1.0, R26 and
R27 in the runs of the power work, R28 to R34 in reading release 1.1
for the base re-spin of release 1.2, R35 to R38 in reading the
interface specification against the RTL of release 1.2, for the
metal-only change 1.2.1, R39 in the trials of that change, and R40 to
R42 in reading the runs of release 1.2.1 for the re-spin of release 1.3.
The last column names the testbench run (by its plusarg) or the check that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Worst-case walks keep both lanes on the rule table every cycle. AHB
       was given only a lane with no walk, so a tree write waits without
       bound and stalls the fabric bus.
     - high
     - A lane read enables only its bank, AHB takes the other bank or the
       next walk boundary, and the wait is at most 14 core cycles plus the
       handshake (block specification, section 5.2).
     - +test=tree_load
   * - R2
     - A lone high-word write to entry 20 after a write of entry 7 commits
       entry 7's staged low word into entry 20. A two-half read around a
       tracker write returns half of each entry.
     - high
     - The stage holds the entry number, and any other access first writes
       the staged word. A low-word read captures the whole entry
       (interface specification, section 6.4).
     - +test=registers
   * - R3
     - A request that fails the value check was already recorded as
       outstanding, so a response with its transaction ID matched.
     - high
     - The entry is written from the value check's result, and only a
       passing request is recorded as outstanding.
     - +test=order
   * - R4
     - Two records of one session wait in two contexts under back-pressure,
       and a choice by context number sends the later first.
     - high
     - A write-pending flag per context, and records sent in completion order
       through a FIFO of context numbers.
     - +test=order
   * - R5
     - The 0.04 ns transition limit of addr0 and wmask0 cannot be met at ss,
       even by buf_16 into the bare pin, and the left-edge pins of the
       high-word macros lie 130 to 180 um from the channel.
     - high
     - wmask0 tied high, a buffer of its own at each address, chip-select
       and write-enable pin, placed just outside the pin's macro edge (in the
       column beside each high-word macro for its left-edge pins), and the
       pins held to the SDC's limit with that reason (block specification,
       section 7.6). The plan first named an inverter within about 50 um;
       the placed driver is a buf_4 12 or 24 um from the edge.
     - Sign-off electrical items on the routed layout (run-6)
   * - R6
     - A synchronized hresetn holds the slave in reset through the first
       edge after release, so the first transfer is lost and answered OKAY.
     - high
     - ahb_slave uses hresetn directly, with recovery and removal timed at
       the 11 ns budget. Only the copy entering the core domain is
       synchronized.
     - +test=reset
   * - R7
     - The north session macros from x = 700 um block met1 to met4 up to the
       core edge, so about 41 of the 91 AHB pins in the west third would
       route along a 10 um margin.
     - medium
     - The AHB, interrupt and fabric clock pins lie below x = 680 um.
     - Floorplan check of the CI flow
   * - R8
     - rst_n falls during a rule-table write, the address registers clear
       before the chip select, and entry 0 (the root of device 0) is
       overwritten.
     - medium
     - Registers driving macro pins take no asynchronous reset, and the
       synchronized reset forces their chip selects inactive.
     - +test=reset
   * - C1
     - A function 23 request carries a read range and a write range but is
       checked against the read range only, so a write to a forbidden
       register can pass.
     - high
     - Function 23 and every code that one range cannot describe are
       unsupported and dropped (interface specification, section 2.3).
     - +test=protocol
   * - C2
     - A rule update that ends with a low-word write stays staged for as long
       as no further table access follows.
     - high
     - A staged low word is written alone 16 hclk cycles after it was staged
       (interface specification, section 6.4).
     - +test=registers
   * - C3
     - hresetn during a rule-table write that has crossed to the core writes
       zeros to entry 0 if the handshake registers are reset. A short
       hresetn lets an old acknowledge complete the next access.
     - high
     - The handshake data registers take no reset, an abandoned access
       completes on the core with its own data and its acknowledge is
       suppressed, and each reset lasts at least 100 ns (interface
       specification, section 7).
     - +test=reset
   * - C4
     - The entry update for a dropped request or an unmatched response was
       open, and a dropped request could erase a valid outstanding request.
     - medium
     - The update table of the interface specification, section 4.2.
     - +test=order
   * - R9
     - Two passing requests of session 7 arrive back to back, then a
       response to the second. The RTL cleared the write-pending flag at
       the write-back edge, so the second request issued one cycle later
       than the plan's forwarded timing (the session loop had one added
       cycle, and the pipeline model checked a forward the RTL lacked).
       Issued in the write's cycle without a forward, it would read the
       stale entry, and the response would be matched against the first
       request.
     - high
     - The window sees the flag clear in the cycle that loads the
       write-back register, and the next read of the session takes the
       write-back register's entry, compared at issue and selected after
       the bank select, with no macro cycle, also while AHB holds the write
       back. The register holds the whole merged entry and writes both
       words; the per-context capture takes the forwarded counts (block
       specification, section 4.2; session_turnaround_cycles 2d + 2 and 4).
     - +test=session, and its gate-level run on the final netlist;
       make model
   * - R10
     - The long nets into the macros took up to 11 antenna diodes each at
       global route and were routed with detours of up to six times their
       bounding box, so 249 pins broke the 0.75 ns slew limit at ss, and
       dout0[11] of u_rule_b0_lo drove 31.9 fF against 27.56 fF (run-5).
     - high
     - A buffer at every dout0 pin and at every address, chip-select and
       write-enable pin (R5), and an ECO stage of up to two rounds that
       repairs slew, capacitance and timing on extracted parasitics.
     - Sign-off electrical items (run-6)
   * - R11
     - The tree builder hung registers on buffers that also drive the next
       tree level: on hclk they shared a 0.17 pF net (188.75 ps of clock-pin
       slew at tt against 150 ps), on clk they were up to 0.46 ns early at
       ss (run-5).
     - medium
     - Such registers get a leaf buffer of their own, and a leaf over
       0.16 ns at ss on the estimate is split (block specification,
       section 7.5).
     - Sign-off clocks check; make clock-targets (run-6)
   * - R12
     - The clock report extracted the routed wires but never read them
       back, so it timed the tree without wires (0.123 ns of slew where
       sign-off read 0.189 ns, and a clk mean of 2.276 ns for 3.608 ns at
       ss), and the clock conclusions of run-4 and run-5 were drawn from it.
     - medium
     - The report reads its own SPEF (with the kit's cut resistances) and
       agreed with sign-off on run-5's database; the records were corrected.
     - make test-clock-targets; clock reports of run-6
   * - R13
     - The stock power grid was fed at every met5 pin shape, which no chip
       can do, and kept the whole 3% for the block although the chip's grid
       drop adds to it.
     - medium
     - The grid is derived from the block's current with 1% for the block
       and 2% for the chip, and is fed at the strap ends on both die edges
       (block specification, section 7.4; integration notes, section 4).
     - Sign-off IR drop with the die-edge sources and the 1% goal (run-6)
   * - R14
     - Antenna repair at global route added diodes and jumpers after the
       last slew repair, and nothing repaired after it: 158 pins broke the
       0.75 ns slew limit on the global-route estimate and 397 at sign-off
       (run-6). The estimate also read the worst loop 0.43 ns and the long
       nets' slew a factor of 1.37 better than sign-off's extraction, on
       nets that ran up to 2,800 um on met1 and met2 for a 1,423 um span.
     - high
     - Slew, setup and hold are repaired again after the antenna repair,
       with margins that cover the measured gap (0.45 ns, 40%), nets are
       split at 700 um before it, and layers are assigned by resistance
       (block flow, route stage).
     - Sign-off slack and electrical items (run-7)
   * - R15
     - The tree builder hung the four clock pins of a macro row on one leaf
       of about 2 mm, with clk1 on the far edge of each macro: the session
       macros' clock pins reached 0.74 to 1.03 ns of slew at ss (run-6).
     - medium
     - Each SRAM gets one clock buffer of its own in the channel row at the
       middle of its edge, which drives its clk0 and clk1 alone (block
       specification, section 7.5).
     - Sign-off electrical items (run-7)
   * - R16
     - After the repair at global route, three routes in the session cluster
       detoured on met1 and met2 to about four times their span (1.06 and
       0.87 ns of slew at ss, and 43.7 fF on dout0[24] of u_sess_b1_lo
       against 27.56 fF), and the ECO's repair_design inserted nothing,
       since new nets carry no extracted parasitics (run-7).
     - high
     - The ECO stage puts a buf_12 halfway along each route still over the
       slew limit after its repair, and one in front of an SRAM output over
       its capacitance limit, laid on new wires (block flow, ECO stage).
     - Sign-off electrical items (run-7, final ECO)
   * - R17
     - The clock taps are matched on the placement estimate, and once routed
       the clk registers spread 0.842 ns at ss against the plan's 0.45 ns
       (run-7): the West trunk repeater's net ran out to two delay stages
       that the tree builder had moved up to 460 um away (0.41 pF, 0.646 ns
       of slew), so the session cluster came 0.30 ns late; the ECO's split
       of a net behind session entry gate 1 put a sibling 165 um from that
       gate and made it 0.30 ns slower than its siblings.
     - medium
     - The ECO stage moves far trunk loads beside their repeater and
       matches tree branches and taps by delay stages on extracted
       parasitics; split clock siblings stand beside their driver and a
       clock gate that drives two is sized up (block specification,
       section 7.5).
     - Clock targets of the final database, checked by make signoff
       (run-9: clk skew 0.361 / 0.247 / 0.152 ns at ss / tt / ff)
   * - R18
     - Every clock leaf was a clkbuf_16 for about six registers: the 704 of
       them took 11.74 mW of release 1.0's 88.16 mW at tt, and the tree
       builder's 485 dummy loads another 1.70 mW (run-9 power table).
     - medium
     - Leaves are clkbuf_8 for up to 20 registers within 60 um, the split
       limit follows the smaller leaf, and dummy loads are left out (block
       specification, section 7.5).
     - Power by group and clock targets in make signoff (run-10, run-14)
   * - R19
     - Each SRAM's port 1 is never selected, yet its clk1 was clocked, and
       the macro's Liberty charges 9.59 pJ for every edge: 1.44 mW a macro,
       11.5 mW for the eight (run-9 power table).
     - medium
     - clk1 is held low in the SRAM wrapper (block specification, section
       5.1).
     - Bench on RTL and netlists; power by group (run-10, run-14)
   * - R20
     - Repairs after the tree took clock buffers for data nets: 149
       clkbuf_16 and 128 clkbuf_8 (run-9).
     - low
     - Every clock buffer is kept from repair once the tree is built (block
       flow, setup).
     - Power by group, clkbuf on data nets (run-10, run-14)
   * - R21
     - The tree builder moves each tap to the root of its tree, up to 465 um
       from the trunk repeater, and the routed database reached the ECO
       stage with 0.972 ns of clk skew at ss, against the plan's 0.45 ns
       (run-9).
     - medium
     - Each tap returns beside its repeater in the clock stage (block
       specification, section 7.5).
     - ECO report, skew before the stage (run-10: 0.556 ns)
   * - R22
     - Hold at ff ended at +0.032 ns, under the ECO stage's own repair
       margin of 0.05 ns, because the stage stopped once setup, slew and
       skew were met (run-9).
     - medium
     - The stage repeats until its own extraction has +0.08 ns of setup and
       +0.05 ns of hold, with repair margins of 0.10 and 0.08 ns (block
       flow, ECO stage).
     - Sign-off slack (run-10, run-14)
   * - R23
     - 2,606 of 4,220 flops ran on the free clock and took 7.89 mW, though
       the issue window, the verdict buffer, the counters and the AHB
       bridge's registers load in at most 15% of the workload's cycles
       (run-9 power table, bench workload run).
     - medium
     - Those groups are behind clock gates with scan_en as test enable,
       3,021 of 4,220 flops in all (block specification, section 6).
     - Bench, equivalence and power by group (run-14)
   * - R24
     - With the wider gating (52 gates in its first form), each gate with
       a tree of its own, the gated branches of one tap spread over 1.38 ns
       at ss on the clock stage's estimate, and a tree root of one load cost
       each path about 0.25 ns.
     - high
     - The clock stage merges one-load tree buffers and matches the
       branches below each tap before the taps (block specification,
       section 7.5).
     - Clock targets of the final database (run-14)
   * - R25
     - The placement does not follow the plan's regions: the contexts lie
       in the West region, the AHB side in the session cluster and the
       verdict outputs about 1,200 um from the east pins (run-9).
     - low
     - The regions are stated as built, with the reason from the fence
       trial (block specification, section 7.2).
     - make region-report on the final database
   * - R26
     - With the wider gating, the global-route stage stopped on GRT-0232:
       the first antenna repair put in 1,637 diodes and the incremental
       route of their nets overflowed, and with congestion allowed the
       repair after the diodes stopped there in turn (run-11 and its
       trials).
     - high
     - The first antenna repair keeps a ratio margin of 10, and the slew
       and capacitance repair after the diodes is left to the ECO stage,
       which repairs on extracted wires (block flow, global route).
     - Global route, detailed route and the ECO report (trial-eco-12,
       run-14)
   * - R27
     - The ECO's tap match took the session macros' tap, 0.41 ns after the
       latest register tap on routed wires, as its target, which would
       have put 23 stages in and taken the mean insertion to about the
       4.00 ns bound; and that tap's 2.4 mm net, which no step splits, was
       the only slew miss left (trial-eco-12).
     - high
     - The target is the latest register or clock-gate tap, and an SRAM
       tap net over the slew limit is split like a leaf (block
       specification, section 7.5).
     - ECO report and clock targets of the final database (trial-eco-12,
       run-14)
   * - R28
     - The base layers of release 1.1 hold no spare cells, so any change
       of function after it needs every mask again.
     - medium
     - Spare-cell islands, placed after global placement and kept by
       every later stage (block specification, section 7.6).
     - The spare list of the final database against placement's in make
       views, and the scan and placement checks that count spares apart
       (run-18)
   * - R29
     - Placement's buffer_ports, called without a cell, chose
       clkdlybuf4s15_1 delay cells for 162 inputs and 77 outputs (run-14),
       a delay cell in every port path.
     - low
     - buf_4 at every input and output, the cell that the constraints
       take for the neighbours' drivers (block specification, section 7.3).
     - make interface-slack on the final database (run-14 against run-15)
   * - R30
     - In functional mode scan_in carried the 10 ns shift budget against
       clk while scan_out was a false path, and the worst functional setup
       path of release 1.1 ran from scan_in[5] to a scan-data pin
       (+0.111 ns). The flow's own sessions also kept the functional SDC's
       exceptions when they read the shift SDC after it, so the ECO
       stage's shift-mode hold check did not time the scan ports.
     - medium
     - scan_in is a false path in functional mode, proved by a netlist
       query that each scan_in reaches only SCD pins, and the flow clears
       the scan ports' exceptions before it reads an SDC (block
       specification, section 6).
     - make scan-input-check on the placed database in CI and on the final
       database in make signoff, failing on tests/cases/scan_input_functional.tcl
       (run-18)
   * - R31
     - The ECO stage's power recovery round stopped OpenROAD with signal 11
       (trial-eco-12's routed database). global_route -end_incremental
       reads a net that the round destroyed while the route was
       incremental.
     - high
     - The round is taken out of the flow; power targets are met without
       it (release note).
     - none: the flow no longer holds the round
   * - R32
     - The tree builder's clkbuf_16 level buffers drove 281 of the 450
       register clock nets, with a median of 8 registers (run-14).
     - low
     - Every register driver is a clkbuf_8 unless the leaf slew limit needs
       a clkbuf_16 (block specification, section 7.5).
     - Register clock nets by driver in the clock reports, and the clock
       power by tree level (run-18)
   * - R33
     - The session macros' single tap net was routed 2.4 mm for loads
       within 540 by 218 um, and its loads saw 0.83 ns of slew until the
       ECO stage split it (run-14).
     - medium
     - One SRAM tap for each macro column (block specification,
       section 7.5).
     - Clock reports of the routed database and the ECO report, which
       split no clock net (run-18; run-14 split that tap net)
   * - R34
     - The clock figures of the routed database before the ECO stage, and
       the count of register clock nets by driver, were taken by scripts
       run by hand (run-14).
     - low
     - make route writes the routed database's clock reports with the
       driver table, and the clock-target check reads them.
     - make signoff, whose check of the routed database's clock targets
       failed on clk skew (run-18)
   * - R35
     - Release 1.2 wrote a staged rule low word alone 16 hclk cycles after
       it was staged, ahead of an access to another entry, and wrote a
       rule high word with no staged low word alone. A node written as low
       word, a pause of more than 16 cycles, then high word was walked
       with the new interval and the old access bits and value bound, a
       rule that neither the old nor the new table held.
     - high
     - A rule word reaches the macro only with its high word. A rule high
       word with no staged low word is answered ERROR and writes nothing
       (interface specification, sections 6.3, 6.4 and 8), in the metal
       change 1.2.1 and in the RTL of release 1.3.
     - Bench cases half_written, high_first, interleaved, between_pair,
       unpaired_low, staged_reset and write_across_reset in the registers,
       tree_load and reset runs; each failed on the RTL of release 1.2 and
       passed on the patched RTL (make eco-cases of commit 933104f)
   * - R36
     - At a node with lo > hi, section 3.2 gave no priority between the
       two tests of step 1. The RTL goes to the right child where A > hi
       and to the left one otherwise, and the reference model went left
       where A < lo.
     - low
     - Section 3.2 states the RTL's order, and the model follows it.
     - Bench case low_above_high in the protocol run (it passes on the RTL
       of release 1.2 as well)
   * - R37
     - A write that the core completed is answered ERROR when rst_n
       asserts before its acknowledge reaches the fabric side, so ERROR
       did not tell firmware that the write was lost.
     - medium
     - Section 6.3 states that ERROR across a core reset leaves the
       outcome unknown, with the node whole either way, and the
       integration notes tell firmware to write the entry again or read
       it back.
     - Bench case write_across_reset in the reset run, which needs both
       an OKAY and an ERROR among its cut writes
   * - R38
     - Release 1.2's sign-off run moved its clone from one commit to
       another while it routed (run-18), so no run had built release 1.2
       from one commit.
     - medium
     - The base of change 1.2.1 is rebuilt by make signoff in a clean clone
       of the release 1.2 commit, and nothing is moved while it runs.
     - run-19, and run-20 to run-22, whose rebuilt bases have run-19's
       database digests
   * - R39
     - The trials of change 1.2.1 changed li1, a base layer, at 8 mcon via
       pads of 5 to 55 nm past cell pins: the ECO route laid the spare
       islands' tie nets again and moved their pin vias by a track, and
       one new via stood past its pin (eco-trial-3).
     - high
     - After the route, the ECO stage moves each pin via whose pad lies
       past its pin back to the base's place or inside the pin, and a via
       that no step can place starts another attempt that reroutes its net
       with the via's cut place blocked (block specification, section
       7.6.1).
     - make eco-mask-check in make eco-signoff: eco-li1-3 (0 differences
       on eco-trial-3's plan); run-20 kept one pad 85 nm past its pin,
       which a longer step could not move (met1 spacing, trial L); trial M
       (eco-li1-4, 0 differences, with the blocked cut), run-21 (0
       differences) and run-22 (0 differences, with the blocked cut)
   * - R40
     - The session cluster's gate tap stood at the session repeater and fed
       the rule walker's context gates, which the tree builder moves
       toward their registers, about 400 um west. Routed, the tap net gave
       0.601 ns of slew at its loads at ss and every branch of the tap came
       about 0.4 ns late, so the routed clk skew before the ECO stage was
       0.746 ns against 0.45 (run-17, run-19), and the ECO stage needed 31
       delay stages.
     - high
     - Clock gates get taps by group along the channel, grouped by their
       registers' x, each tap on the trunk segment that passes there; the
       registers of a region get a tap for each bin of at most 550 um, so
       that no register tree spans the session channel, whose met3 runs
       at about 70% of its tracks (block specification, section 7.5).
     - Clock targets of the routed database before the ECO stage in make
       signoff: met in clock-tap-1 trial D on release 1.2's placement,
       missed in run-24 and run-27 on release 1.3's (clk skew 0.521 /
       0.316 / 0.203 and 1.080 / 0.650 / 0.386 ns)
   * - R41
     - Release 1.2 placed its spare islands from the register density, so
       combinational logic of the AHB slave lay 112 to 230 um from the
       nearest island with free gates, and the x1 drivers of change 1.2.1
       could not drive that far within 0.75 ns at ss (0.21 to 0.24 fF per
       um extracted, runs/eco-electrical-2.rst).
     - high
     - The longest net that an x1 gate of the islands' families drives
       within the slew limit at ss with two spare inputs is derived (190
       um), and islands are placed so that every design cell outside the
       macro gaps lies within that Manhattan distance of an island holding
       one free gate of each family, with x2 and x4 gates and buf_4 beside
       buf_8 (block specification, section 7.6).
     - The reach check of the placement stage, which make
       test-spare-reach shows failing at a 100 um bound: run-23 to run-26
       (farthest cell 181.4 um, 0 over the bound)
   * - R42
     - Every spare output of release 1.2 needed a new mcon via on li1 when
       a metal-only change first used it, and the sign-off frozen check
       counts such a via as a change of li1 (change 1.2.1, 42 vias).
     - medium
     - Each spare output carries an mcon via and a met1 patch on a one-pin
       net of its own in the base layout, written after the detailed route
       on places held clear for it (block specification, section 7.6.2);
       the spare list view counts the landings and fails on a spare output
       without one.
     - The spare list of make views, which make test-spare-landings shows
       failing on a database with one landing removed; trial-landings
       (DRC and LVS PASS); run-24, whose ECO stage dropped the landings
       and whose view check failed on them; no run since has reached the
       view check
