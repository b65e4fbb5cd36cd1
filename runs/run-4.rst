.. ===========================================================================
.. run-4.rst: full flow to GDS with SRAM clock taps and the guarded ECO
.. ===========================================================================

==========================================================
run-4: full flow to GDS with SRAM clock taps and an ECO
==========================================================

1 What changed from run-3
=========================

run-4 kept run-3's placement (place-3's database, commit 45838c8) and was
built from the clock tree on, on 8 threads (ECO 8, finish 6), from the stage
scripts of commit e745849:

* clock nets are named apart from their buffers (run-3's netlist stopped
  every netlist reader of sign-off);
* each region has a tap for its SRAM clock pins, matched with the register
  and gate taps by delay stages on the placement estimate, with the first
  round's latest tap as the fixed target;
* repair at global route keeps 20% slew and capacitance margins and runs
  inside an incremental global route;
* antenna repair after detailed routing repeats up to three rounds;
* extraction runs in a session of its own (extract.tcl), so that no
  session that writes or routes the database has extracted it;
* the ECO round repairs on extracted parasitics, reroutes every net whose
  pins changed or moved, and stands only if setup and hold are no worse.

Two attempts stopped early and are not runs of their own: matching the taps
again at global route stopped in insert_buffer (floating-point exception) and
with odb-made stages in EST-0104; and with the repair ahead of
-start_incremental, antenna repair found 805 violations, inserted 2,121
diodes and stopped on congestion (GRT-0232). With the repair inside the
incremental route, it found 807 in the first round and finished without a
congestion stop; the move cured the stop, not the number of diodes.

2 Results by stage
==================

.. code-block:: text

   clock tree (slow, placement estimate): clk registers mean 3.542 ns,
       port registers 0.099 ns from it, SRAM pins 3.441 ns mean (skew 0.040)
   global route: 0 overflow, 2,149,467 um; setup met after repair
       (WNS >= 0, hold +0.138 ns)
   antennas at global route: 807 violations in the first of five rounds,
       2,936 diodes, 6 nets left (corrected: this line read 16 violations
       and 217 diodes, the figures of the last two rounds)
   detailed route: 18460 8246 7459 1679 299 76 4 1 1 0 violations, 2,130 s
   antenna rounds: 121 nets, then 2, then 0 (each with a detailed route)
   route stage: 2,889 s
   ECO, extracted at ss: before setup -0.280 ns, hold +0.071 ns,
       136 slew and 1 capacitance pins; 22 cells, 48 nets rerouted,
       415 64 58 0 router violations, 0 antenna nets;
       after setup -0.179 ns, hold +0.071 ns, 80 slew, 1 capacitance
   finish: 0 unrouted nets, 0 antenna nets, both grids pass, placement legal
       design area 1,815,084 um2 (49% of the core, macros included)

Clock reports of the final database (tests/clock_report.tcl, extracted):

=====================  ========  ========  ========
Figure (ns)            ss        tt        ff
=====================  ========  ========  ========
clk registers, mean    2.274     1.270     0.863
clk skew, registers    0.850     0.448     0.292
port registers, from
the mean (worst)       0.408     0.208     0.133
SRAM clock pins, mean  1.904     1.063     0.721
hclk registers, mean   1.226     0.695     0.477
hclk skew              0.267     0.150     0.101
=====================  ========  ========  ========

3 Diagnosis
===========

* The walk loop is the worst path again (compare_node[8] to
  u_rule_b0_hi addr0), at -0.179 ns instead of -1.161 ns. The SRAM pins are
  still 0.37 ns before the registers' mean at ss once routed, although the
  estimate matched them to 0.1 ns: the placement estimate puts the latency at
  3.5 ns against 2.3 ns routed, and unevenly by region.
* Routed, the western registers come 0.35 ns after the session cluster at ss,
  for the same reason; the port registers stay within 0.41 ns of the mean.

4 Own checks (make signoff)
===========================

.. code-block:: text

   SCAN CHECK PASS: 8 chains, 562 cycles in each of 3 passes, 84.3 us simulated
   FOUR STATE CHECK PASS: 5 control outputs known from clk cycle 10 to 400, 5458.6 ns
   PASS  utilization            46.0% of 3.695 mm2, target 46%
   PASS  chain/7                229 flops on hclk, ends at scan_out[7]
   all floorplan and scan checks passed

The scan check shifts every chain on the final netlist and passes; it does
not look at what a chain's last flop is, so the chain end that sign-off's
crossings check fails on (section 5) does not show there.

5 Sign-off
==========

``signoff run signoff/dpi_classifier.toml -j 7 --record`` on the final
database, with the pending rows of commit 273d048 (1,506 s):

.. code-block:: text

   OPEN  crossings    7 of 8: irq_level to u_ahb_slave.u_irq_sync.meta: stage 1
                      of 2 must feed one flip-flop and nothing else, and feeds
                      irq, scan_out[7]
   OPEN  electrical   13 of 19: slew at ss 119 pins over 0.75 ns, worst 1.513 ns at
                      u_ahb_slave.capture_valid RESET_B; capacitance 1 pin,
                      u_sess_b0_hi dout0[28] 28.94 fF of 27.56
   OPEN  slack        47 of 48: setup/func/ss -0.185 ns, compare_node[8] to
                      u_rule_b0_hi addr0[2], 7 of 7,777 endpoints, 0.678 ns in all
   OPEN  clocks       14 of 16: clock-pin slew at tt 191.6 ps at
                      ahb_hrdata[30]/CLK, 12 of 3,708 pins over 150 ps
   PASS  lock design size structure equiv antenna placement grid power routing
         macros bench coverage rtl gatesim parasitics corners ir exceptions
         constrained sdc mutants lvs drc goals
   figures: power_mw=86.806 ir_drop_pct=0.039 (0.698 mV) setup_slack_ns=-0.18501
            hold_slack_ns=0.070383 clock_latency_ns=3.767 clock_skew_ns=1.078
            port_skew_ns=0.419 clock_slew_ps=191.608 wire_length_um=1.6764e+06
   SIGNOFF OPEN dpi_classifier (not signed off): 25 passed; open: crossings,
         slack, clocks, electrical

The run before it, with the pending rows of run-3, ended SIGNOFF FAIL with the
same misses and three rows (drc, lvs, gatesim) under which nothing failed.

6 Open
======

* The hclk chain's end: the stitcher's first-stage test now looks through
  buffers in a prepared change that has not been through the back end; its
  first run stopped at legalization after repair at global route (DPL-0036 on
  one long-wire buffer) and was started again with a wider reach.
* The walk loop's setup and the SRAM clock pins' routed lead over the
  registers.
* Slew on the hresetn buffer tree at ss, and the hclk tree's level-2 buffer
  that drives 12 registers directly.
