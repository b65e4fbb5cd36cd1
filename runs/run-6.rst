.. ===========================================================================
.. run-6.rst: closure run with the session forward and the new trees
.. ===========================================================================

=====================================================
run-6: session forward, leaf-only trees, pin buffers
=====================================================

1 What changed from run-5
=========================

run-6 was built in the block's own folder on 8 threads (THREADS=8 for every
OpenROAD stage), from synthesis on. Against run-5 it carries:

* the forwarded session loop (design review R9): 21,697 cells after
  synthesis, 2,477 more than run-5, and 4,218 flip-flops;
* the power grid of the block plan, section 7.4: met4 in VDD/VSS pairs about
  110 um apart in the open areas and two pairs per macro column in the
  channel, met5 straps 6.40 um wide to the die edges;
* a buffer at every dout0, addr0, csb0 and web0 pin of the eight macros
  (336), in two rows in front of the pin edge;
* the clock steps of the block plan, section 7.5: a leaf buffer for every
  register group hung on an inner tree buffer, heavy leaves split, and the
  rule macros clocked 0.40 ns after the latest register tap;
* global-route adjustments of 0.30 and 0.25 on met1 and met2;
* the ECO stage in up to two rounds on extracted parasitics, with new cells
  padded by a site, a round with router violations rejected, and a second
  attempt that reroutes a cell whose pin lost its access point.

Two attempts stopped before the run that is recorded here:

* at global route with the old adjustments (0.45 and 0.35), 467 overflows,
  all in the session cluster between x 700 and 1,200 um, both along the
  macro pin edges and in the channel. Two trial placements of the same
  netlist on 4 threads, one routability-driven and one at a density of 0.38
  instead of 0.50, overflowed worse (1,355 and 697), so the placement was
  kept and the adjustments were lowered, which routed with none;
* at repair on global route, where repair_design stopped with RSZ-3006
  because the pin buffers were marked do-not-touch; they are now kept by
  setup repair without buffer removal.

2 Results by stage
==================

All stages ran on 8 threads from commit 0f9896e (synthesis and floorplan
from 46febe9, whose netlist and floorplan inputs are the same).

.. code-block:: text

   synthesis: 21,697 cells with the 8 macros, 4,218 flip-flops
   placement (ideal clocks, slow): WNS -0.429 ns, TNS -26.559 ns;
       336 SRAM pin buffers; 221 s
   clock tree: 24 leaf buffers for registers on inner tree buffers, 6 heavy
       leaves split; setup met after repair, hold +0.150 ns; 136 s
   global route: 0 overflow, 2,227,471 um; repair inserted 352 buffers and
       resized 522 cells, 18 hold buffers; WNS >= 0 on the estimate
   antennas at global route: 620 violations in the first of five rounds,
       277 jumpers, 2,503 diodes
   detailed route: 22576 13315 12394 2297 315 87 13 12 12 0 violations
       (2,674 s into the stage); antenna rounds 128, 9, 2, then 0 nets;
       route stage 4,038 s
   ECO stage (extracted, slow corner, func):

       round      setup_ns    hold_ns   slew    cap
       before       -0.378      0.103    331      0
       round 1      -3.758      0.102    166      3
       round 2      -2.891      0.103    140      2
       no round stands, routed database kept

   finish: 0 antenna nets; 3,092 diodes in the final database (run-5: 3,461)

Clock reports of the final database (tests/clock_report.tcl, extracted),
against the targets of the block plan, section 7.5:

=======================  ======  ======  ======  ===============
Figure (ns)              ss      tt      ff      Target ss/tt/ff
=======================  ======  ======  ======  ===============
clk mean insertion       3.876   2.175   1.431   4.00/2.30/1.60
clk register skew        0.651   0.379   0.220   0.45/0.28/0.20
clk register slew        0.175   0.111   0.080   0.25/0.15/0.12
port registers from the  0.281   0.170   0.097
mean (worst)
rule and session macros  4.041   2.284   1.510
(mean)
hclk mean insertion      2.454   1.394   0.914   2.60/1.50/1.10
hclk register skew       0.050   0.031   0.022   0.35/0.22/0.16
hclk register slew       0.121   0.077   0.057   0.25/0.15/0.12
=======================  ======  ======  ======  ===============

The leaf steps did what they were for: the hclk skew fell from 0.619 to
0.050 ns at ss and the worst register clock-pin slew at tt from 0.189 to
0.111 ns. The clk skew did not: it was 0.332 ns on the estimate at the clock
tree and 0.651 ns routed, because the session cluster's registers came out
0.30 ns later than the west's (mean 4.021 against 3.720 ns at ss), while the
estimate had them 0.09 ns apart. The clk skew misses its target at every
corner.

3 Diagnosis
===========

* Setup: the worst paths at the slow corner now run through the issue
  window, from the verdict unit's write-back pointer to the context clock
  gates' enables and the window entries (-0.378 ns). The session forward
  lets the window see a write-back in the cycle it happens, which deepened
  this path. The walk loop is no longer on top: the rule macros' intended
  late clock gave its address half the slack it lacked in run-5.
* The ECO's repair_timing reached +0.024 ns on its own view of the wires,
  and both rounds then came out far worse after routing. The worst path of
  round 1 (-3.758 ns, verdict_pointer[0] to verdict_data[0]) runs through
  wire9002, a clkbuf_1 that the round's repair_design inserted, driving
  0.295 pF with 5.4 ns of slew. In that session the new nets have no
  parasitics, and the resizer fell back to wire-load models (EST-0027), so
  it chose the smallest buffers for long wires. Round 2 saw those wires but
  did not recover.
* Slew: 331 pins over 0.75 ns before the ECO, again mostly at antenna diodes
  on long nets whose routes took detours, and 1.03 ns at the session macros'
  clk0 pins. The pin buffers removed the capacitance misses of run-5.

4 Sign-off
==========

``make signoff`` (SIGNOFF_JOBS=12) on the final database, with the pending
rows of bf038e1 (slack and electrical):

.. code-block:: text

   PASS  lock design size structure equiv crossings antenna parasitics
         corners bench grid placement routing macros coverage gatesim
         constrained clocks exceptions sdc rtl mutants power ir lvs
   OPEN  electrical  13 of 19: slew at ss 397 pins over 0.75 ns, worst
         1.829 ns at _30967_/B; 114 pins at tt, 47 at ff; no capacitance miss
   OPEN  slack       47 of 48: setup/func/ss -0.378 ns; shift +3.073 ns;
         hold +0.118 ns at ff
   IR    VDD 3.94 mV (0.22%), VSS 3.71 mV (0.21%), fed at the strap ends
   PASS  drc (density not checked, SRAMs as black boxes), goals 8 of 8
   SIGNOFF OPEN dpi_classifier (not signed off): 27 passed; open: slack,
         electrical

The project's checks after it: bench figures of the final netlist PASS
(latency 18, tree step 2, session turnaround 14, 5.995 cycles per verdict,
equal on all four starts and on the RTL), scan shift PASS (8 chains, 4,220
flops), four-state PASS, floorplan check without a failure (utilization
46.6%), view check PASS, clock targets FAIL (clk skew at all three corners,
3 of 18 figures). The make target started the ECO stage again for the
clock reports, because the ECO script had changed after the run (the date
fix), and was stopped; the floorplan, view and clock-target checks were then
run by hand on the same database. The pin table was then made from run-6's
LEF, and check-pin-table passes on it.

Mutant 18 of the earlier check (context 9's transaction bit 4 stuck at one)
is caught by the order run's context fill; mutants report no survivor.

5 Next run
==========

* ECO: keep the smallest buffers (buf_1, buf_2, clkbuf_1, clkbuf_2) out of
  its repair, or give the new nets a global-route estimate, so that long
  wires get a driver that can drive them; then a round can keep its setup.
* Setup: the window's path from the write-back pointer to the context gate
  enables needs a placement of the verdict unit's pointer logic beside the
  window, or a register in front of the gate enables that the plan allows.
* Clock: match the taps on routed parasitics, since the session cluster's
  registers moved 0.30 ns against the west's between the estimate and the
  route.
* The stage's copy of an unchanged database kept the source's date, so the
  sign-off run started the ECO again until the copy was touched by hand;
  the stage now sets the date itself (commit 4a7de69, not yet run).
