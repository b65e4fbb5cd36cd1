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
  overflow for the detailed route to clear.

2 Results by stage
==================

All stages ran on 8 threads from commit 4e5f9f3 (the ECO stage from
a9c4f92).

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
