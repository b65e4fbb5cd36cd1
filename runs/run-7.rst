.. ===========================================================================
.. run-7.rst: closure run with repair after the antenna diodes
.. ===========================================================================

=========================================================
run-7: repair after antennas, resistance-aware layers
=========================================================

1 What changed from run-6
=========================

run-7 was built in the block's own folder on 8 threads (THREADS=8 for every
OpenROAD stage). Synthesis, floorplan and placement are run-6's (their
inputs did not change); the clock tree and every stage after it ran again.
Against run-6 it carries, each at a cause read from run-6's databases and
sign-off reports:

* Slew after antenna repair. In run-6 antenna repair at global route added
  277 jumpers and 2,503 diodes after the last slew repair, and nothing
  repaired after it: 158 pins broke the 0.75 ns limit on the global-route
  estimate and 397 at sign-off. The worst nets ran up to 2,800 um on met1
  and met2 for a 1,423 um span (net4380: 0.39 ns at its driver, 1.76 ns at
  its loads), with up to 56 diodes on one net. The route stage now repairs
  slew, setup and hold again after the antenna repair (design review R14).
* Estimate margins. On the same nets the estimate read the worst loop
  0.43 ns better (+0.052 against -0.378 ns) and long-net slew a factor of
  1.37 lower than sign-off's extraction. The repairs at global route hold a
  setup margin of 0.45 ns and a slew margin of 40%, nets are split at
  700 um before the antenna repair, and global route assigns layers by
  resistance (-resistance_aware).
* SRAM clock pins. Each SRAM gets one clkbuf_16 in the channel row at the
  middle of its edge, driving its clk0 and clk1 alone, in place of a tree
  leaf per macro row (design review R15; block plan, section 7.5).
* ECO stage: one round; slew buffers only from buf_8 up and clkbuf_16, setup
  repaired by sizing and pin swaps without new nets, and clock nets over the
  slew limit on extracted wires split by position with a sibling driver.

Trials before the run, on run-6's placement and the new clock tree, judged
at global route (ROUTE_STOP=global, 7 threads each):

* gr1, nets split at 700 um without resistance-aware assignment, and gr2
  with it: both routed without overflow; gr2 was 0.5% shorter and its
  antenna repair placed 1,640 diodes in five rounds. gr1 was stopped in its
  antenna repair, which ran longer. In gr2 the repair after the antenna
  diodes, still without a setup repair behind it, took setup on the
  estimate from +0.459 to -0.551 ns, which is why setup and hold are now
  repaired after it.
* A trial that took the root buffer out of each context clock gate's tree
  (gate upsized to sdlclkp_4, its leaves on the gate's output) made the
  gated registers later, not earlier (session gate tap 3.683 against
  3.618 ns), and the worst gate-enable slack fell from +0.055 to
  -0.200 ns on the placement estimate; it was dropped.

Two attempts stopped before the run recorded here:

* the first, with nets split at 1,000 um, placed 2,344 diodes and stopped
  on GRT-0232 (congestion) in the incremental route after the repair that
  follows the antenna repair;
* the second, at 700 um, ended that incremental route with congestion
  (GRT-0115) and stopped on GRT-0232 in the antenna round after it. That
  repair now needs no wire-length buffers, and both steps may end with
  overflow for the detailed route to clear;
* the third, from commit 4e5f9f3, routed globally as recorded below and its
  detailed route reached 0 violations in 3,588 s of the stage, in the
  global-route session; its first antenna round (124 nets, 375 diodes) then
  stopped on DRT-0352 (input route guides congested) before routing the
  diodes, and the routed database was not written. The detailed route and
  the antenna rounds now run in a session of their own, read from the
  global-route database, as the stock flow runs them (5_detail.tcl).

The run recorded here continued from that attempt's global-route database
(5_1_global_route.odb, written at 1,959 s of its stage), whose stage script
is 5_route.tcl of 4e5f9f3 up to that point; commit 38c12d7 moves the rest of
that script into 5_detail.tcl without change. The stages from the detailed
route on ran on 14 threads (THREADS=14).

2 Results by stage
==================

The clock tree and global route ran on 8 threads from commit 4e5f9f3, the
detailed route and the stages after it on 14 threads from commit 38c12d7.

.. code-block:: text

   clock tree: 24 leaf buffers for registers on inner tree buffers, 8 SRAM
       clock buffers; setup met after repair, hold +0.150 ns; 181 s
   global route: 0 overflow, 2,234,910 um; repair resized 2,071 cells and
       inserted 1,133 buffers in 940 nets (2,478 slew violations at the 40%
       margin and 700 um), setup +0.457 ns on the estimate, 81 hold buffers
   antennas at global route: 277 jumpers and 1,665 diodes in five rounds
   repair after antennas: 169 slew violations, 69 buffers, 124 cells
       resized; setup +0.461 ns on the estimate; the incremental route ended
       with congestion (GRT-0115); 19 antenna nets, 24 diodes, then none
   global-route report (estimate): setup met, hold +0.077 ns at ff; 17 pins
       over the slew limit at ss (worst 1.43 ns, at a net whose diodes came
       in the last antenna round, and 0.84 ns at an hclk leaf buffer); one
       capacitance miss, u_sess_b1_lo dout0[11] 0.05 pF (limit 0.03 pF);
       stage 1,959 s to here
   detailed route (14 threads, own session): 22824 13591 13352 2346 296 98
       70 10 8 8 0 violations, 1,417 s; antenna rounds 52 nets, 6 nets,
       then 0 nets; stage 2,203 s
   ECO stage, first attempt (eco.tcl of a9c4f92; extracted, slow corner,
   func; one round):

       round      setup_ns    hold_ns   slew    cap
       before       -0.220      0.032     17      1
       round 1      -0.345      0.034      5      1
       no round stands, routed database kept

   finish of that attempt: 1,965 diodes in the final netlist (run-6:
       3,092); 153 s

The ECO round split three clock nets over 0.675 ns at their loads (an hclk
tree net at 1.163 ns, a session-entry gated net, and the west trunk's net
at 0.686 ns), sized four cells for setup (+0.011 ns on its own view) and
added 30 hold buffers against hold misses of up to -0.238 ns that the trunk
split made on its estimate; after routing its setup read -0.345 ns, so it was
rejected. The split of the west trunk moves the clock of every region east
of it, which the round's repair could not see on the new net.

A sign-off run on that final database was started and stopped after its
first checks (electrical 9 of 19 items and slack 47 of 48 open, the rest
that had run passing), since a trial ECO on the same routed database (4
threads) stood: without the trunk split and with setup sized to a 0.05 ns
margin its round read setup -0.013 ns, hold +0.067 ns, 5 slew pins and the
one capacitance miss. The ECO stage now leaves the trunk repeaters and taps
unsplit and runs two rounds, each judged against the best before it
(commit c0b499f), and the stages from the ECO on ran again from it on 14
threads.

The ECO stage of the run recorded here (commits c0b499f and e9bb647, 14
threads; a first try of the two rounds stopped in its second round on
ODB-0269, a garbled congestion-report file name, and the stage now writes
no such report):

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap
   before       -0.220      0.032     17      1
   round 1      -0.013      0.067      5      1
   round 2       0.118      0.067      5      1
   round 2 stands

   round 1: 2 clock nets split (an hclk tree net at 1.163 ns, a session-entry
       gated net at 0.681 ns), 3 cells resized for slew, 4 for setup, 7 hold
       buffers; round 2: 1 cell resized for setup; stage 754 s
   finish: 1,965 diodes in the final netlist; 154 s

Clock reports of the final database (tests/clock_report.tcl, extracted),
against the targets of the block plan, section 7.5:

=======================  ======  ======  ======  ===============
Figure (ns)              ss      tt      ff      Target ss/tt/ff
=======================  ======  ======  ======  ===============
clk mean insertion       3.902   2.196   1.444   4.00/2.30/1.60
clk register skew        0.848   0.488   0.281   0.45/0.28/0.20
clk register slew        0.176   0.112   0.080   0.25/0.15/0.12
port registers from the  0.268   0.166   0.094
mean (worst)
SRAM clock pins (mean)   4.148   2.342   1.533
hclk mean insertion      2.455   1.402   0.920   2.60/1.50/1.10
hclk register skew       0.368   0.226   0.146   0.35/0.22/0.16
hclk register slew       0.116   0.074   0.055   0.25/0.15/0.12
=======================  ======  ======  ======  ===============

The worst clock slew of any pin at ss is 0.672 ns, at clk_trunk_session/A;
the SRAM clock pins, 1.03 ns in run-6, are below it (0.437 ns worst at tt).
The clk skew grew from run-6's 0.651 to 0.848 ns at ss: the session
cluster's registers again come out latest (mean 4.052 ns against the west's
3.750 ns, latest 4.415 ns). The hclk skew grew from 0.050 to 0.368 ns,
because the ECO split an hclk tree net, so that half of its leaves are fed
by a sibling buffer on a different wire. Both miss their targets.

3 Diagnosis
===========

* Slew: the repair after the antenna diodes and the resistance-aware
  layers took the routed slew misses from 331 to 17 before the ECO (ECO
  stage's extraction), and the ECO to 5. The pins left sit on three routes
  that detour in the session cluster, each about four times its span; the
  ECO's repair_design finds them and inserts nothing, since the buffers it
  may use see no parasitics on the new nets (EST-0027). Read from the final
  DEF, the routes stay on the low layers despite the resistance-aware
  assignment: net9667 runs 1,039 um on met2 and 610 um on met1 (span
  592 um), net7152 766 um on met2 and 717 um on met1 (span 463 um), and the
  dout0[24] net 147 um on met2 and 49 um on met1 to a buffer 31 um from the
  pin.
* Setup: the global-route estimate read +0.461 ns after the repair with the
  0.45 ns margin, and the routed extraction -0.220 ns, a gap of 0.68 ns
  (run-6: 0.43 ns), on other endpoints than run-6's (the verdict link's
  data registers and the AHB read data). Sizing on extracted wires closed
  it in the ECO's two rounds (+0.118 ns in its extraction).
* The clock split in the ECO mends slew but moves latencies it cannot see:
  in the rejected first attempt, a split of the west trunk took setup from
  -0.220 to -0.345 ns; the trunk and taps are now left alone.

4 Sign-off
==========

``make signoff`` (THREADS=14, SIGNOFF_JOBS=14) on the final database of the
ECO stage above, flow at commit e9bb647, with the pending row of f822a4f
(electrical):

.. code-block:: text

   PASS  lock design size structure crossings equiv placement grid
         parasitics corners slack routing rtl power clocks constrained
         exceptions sdc ir mutants lvs antenna macros bench coverage
         gatesim drc goals (28)
   OPEN  electrical  11 of 19: slew at ss 5 pins over 0.75 ns (func and
         shift), worst 1.064 ns at place7228/A; none at tt or ff;
         capacitance 1 pin over at every corner, dout0[24] of u_sess_b1_lo
         43.70 / 38.42 / 34.32 fF at ss / tt / ff against 27.56 fF
   slack setup/func/ss +0.116 ns (scan_in[1] to context_field[356] SCD);
         setup/shift/ss +8.349 ns; hold/func/ff +0.067 ns
   IR    VDD 3.95 mV (0.22%), VSS 3.86 mV (0.21%), fed at the strap ends
   power 88.04 mW at tt (test=workload)
   SIGNOFF OPEN dpi_classifier (not signed off): 28 passed; open:
         electrical

Ten worst setup paths by loop (scripts/path_excerpt.py): scan_in[1] to
context_field[356] +0.116 ns (ports); verdict_pointer[0] to
verdict_data[11] +0.135 ns and to verdict_data[2] +0.234 ns (verdict link);
ahb_haddr[8] to ahb_hrdata[4], [22], [8], [3], [21] +0.194 to +0.234 ns
(AHB read path); writeback_pointer[0] to issue-window entries +0.254 and
+0.283 ns (window). Ten worst hold paths: all in the AHB slave's capture and
staging registers at ff, +0.067 to +0.096 ns.

The project's checks after it: bench figures of the final netlist PASS
(latency 18, tree step 2, session turnaround 14, 5.995 cycles per verdict),
scan shift PASS (8 chains of 571, 571, 571, 568, 571, 567, 572 and 229
flops), four-state PASS, view check PASS, pin table current, clock targets
FAIL (clk skew at ss, tt and ff, hclk skew at ss and tt; 5 of 18 figures).

5 Next
======

* The three nets left (two slew nets, one capacitance miss) are detoured
  routes. An ECO that rerouted every net still over a limit after its
  repair from new guides (commit 9af194d, reverted in cbbef3c) was run on
  the same routed database at 14 threads: its first round read setup
  -0.013 ns, hold +0.067 ns, 9 slew pins and the capacitance miss (5 pins
  without the reroute), and the run was stopped in its second round. A
  buffer at the midpoint of each long slew net, placed by the ECO, and a
  route for dout0[24] that leaves the pin edge directly are what the next
  run tries.
* Clock skew: the taps are matched on the placement estimate, and the
  session cluster comes out 0.30 ns late once routed in both run-6 and
  run-7; matching on routed parasitics is still not part of the flow. The
  ECO's clock-net split raised the hclk skew to 0.368 ns; a split that
  keeps the branch delays equal (both halves behind siblings) would not.

6 Final ECO and sign-off
========================

The three routes left over a limit in section 4 got a buffer each in the
ECO stage of commit fe81599 (14 threads, from the same routed database): a
buf_12 halfway between driver and loads on the two slew nets, and one in
front of dout0[24] of u_sess_b1_lo, laid on new wires.

.. code-block:: text

   round      setup_ns    hold_ns   slew    cap
   before       -0.220      0.032     17      1
   round 1      -0.009      0.097      0      0
   round 2       0.119      0.097      0      0
   round 2 stands

   round 1: 3 buffers on long routes over a limit, 4 cells sized for setup,
       7 hold buffers; round 2: 1 cell sized for setup; stage 967 s
   finish: 1,965 diodes in the final netlist; 176 s

Clock reports of this final database (extracted, ss / tt / ff): clk mean
3.901 / 2.195 / 1.443 ns, skew 0.842 / 0.484 / 0.279 ns; hclk mean 2.232 /
1.285 / 0.850 ns, skew 0.304 / 0.182 / 0.117 ns; worst register clock-pin
slew 0.176 / 0.112 / 0.080 ns on clk and 0.115 / 0.073 / 0.054 ns on hclk;
worst clock slew of any pin 0.671 ns at ss (clk_trunk_session/A).

``make signoff`` (THREADS=14, SIGNOFF_JOBS=15) on this final database, flow
at commit fe81599, with signoff/pending empty (e3d1500):

.. code-block:: text

   PASS  29 checks, among them slack, electrical (19 of 19), clocks, drc,
         lvs, antenna, routing, ir, power, equiv, gatesim, bench, coverage,
         mutants, crossings and goals
   slack setup/func/ss +0.116 ns; setup/shift/ss +8.348 ns; hold/func/ff +0.097 ns
   IR    VDD 3.95 mV (0.22%), VSS 3.84 mV (0.21%)
   power 88.01 mW at tt (test=workload)
   SIGNOFF PASS dpi_classifier: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

This is not a clean-checkout run: the build folder was restarted from the
stage that changed, the detailed route continued from the global-route
database of the third attempt (section 1), and `signoff run --release` was
not run.

The project's checks after it, on the same final database: bench figures of
the final netlist PASS (latency 18, tree step 2, session turnaround 14,
5.995 cycles per verdict), scan shift PASS (8 chains, lengths as in
section 4), four-state PASS, floorplan checks pass, view check PASS, pin
table current, clock targets FAIL (clk skew 0.842 / 0.484 / 0.279 ns at
ss / tt / ff; the hclk figures and every insertion and slew figure meet
theirs), so ``make signoff`` exits non-zero on that check alone.
