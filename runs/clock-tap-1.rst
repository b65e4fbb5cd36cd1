.. ===========================================================================
.. clock-tap-1.rst: clock-stage trials for the release 1.3 taps
.. ===========================================================================

======================================================================
clock-tap-1: gate and register taps, clock layers, repair after diodes
======================================================================

1 What was run
==============

Each trial started from release 1.2's placement (the 3_place.odb of run-22's
clean clone, the same as run-19's) and ran the clock stage, the global route
and the detailed route of the working tree named below, then the clock
reports of tests/clock_report.tcl on the routed database. Thread counts were
5 or 6, so the trials are not byte-equal to a release run. The figures are
those of the routed database before the ECO stage, extracted, at ss / tt /
ff.

=====  ==========================================  =======
Trial  Clock stage                                 Threads
=====  ==========================================  =======
A      gate taps by group (commit 4609231)         6
B      A, and a far load group of a wide tree      5
       net split off to a driver of its own
C      A's clock tree, clock routed on met1 to     6
       met4 instead of met3 and met4
D      A, and register taps by bins of 550 um      5
       (commit 18e4950)
=====  ==========================================  =======

2 Cause in release 1.2
======================

Per-tap latencies of run-22's routed database at ss (the same base as
run-19) showed every branch of the session cluster's gate tap late, not only
the context gates: the access gate's registers went from 3.23 ns on the
placement estimate to 3.65 ns routed, the session entries from 3.30 to
3.72 ns and the context gates from 3.37 to 3.86 ns. The tap stood at the
session repeater (x 1,197 um), and the tree builder had moved the context
gates to x 674 to 805 um, toward their registers (their places before the
clock stage were x 811 to 846 um). The tap net therefore ran about 400 um
along the channel, with 0.601 ns of slew at its far loads.

3 Results
=========

=========  =====================  =====================  ==============================
Trial      clk skew (ns)          Worst clock slew (ns)  Clock targets, 5_route
=========  =====================  =====================  ==============================
run-22     0.746 / 0.438 / 0.276  0.601                  missed
A          0.645 / 0.413 / 0.249  0.903                  missed (skew)
B          1.049 / 0.613 / 0.373  0.840                  missed (skew)
C          0.366 / 0.237 / 0.147  0.787 (hclk_tap/A)     met
D          0.369 / 0.210 / 0.137  0.455                  met
=========  =====================  =====================  ==============================

In A the context gates' registers came at 3.20 to 3.34 ns and the West
region's skew fell to 0.216 ns, but one tree net below the session register
tap, clknet_2_3__leaf_clk_tap_session_registers_net, with 17 loads over a
583 um span, was routed over 2,105 um (272 um met1, 314 um met2, 639 um
met3, 879 um met4). Its far leaf saw 0.903 ns of clock slew at ss and its
registers came at up to 3.822 ns. Its global-route guides already spanned
4.5 times its half-perimeter, the highest ratio of any clock net in the
trial. The wires of the routed database in the session channel (x 700 to
1,720 um, y 420 to 630 um) fill 71% of the met3 tracks there, against 35 to
42% on met1 and met2 and 6 to 8% on met4, and met3 is the only horizontal
clock layer. No other clock net of more than 300 um span was routed over
twice its half-perimeter.

B split that net's far leaf off to a sibling driver. The route came out
differently: the session register tap's own net was routed around the
channel and gave 0.840 ns of slew at ss. The split was dropped.

C let the clock use met1 as a second horizontal layer. Every target of plan
7.5 was met, but the hclk root leg (1,452 um from the pin buffer to where
the tree builder put hclk_tap) then ran partly on met1 and met2 and gave
0.787 ns of slew at hclk_tap at ss, over the 0.75 ns limit. It was not
taken.

D cuts each region's registers into bins of at most 550 um, so that no
register tree spans the session channel. Every target of plan 7.5 was met,
with the clock on met3 and met4, and the worst clock pin slew was 0.455 ns.
It is the clock stage of release 1.3.

.. code-block:: text

   D, corner slow, extracted, 5_route.odb
   group                pins   min_ns  mean_ns   max_ns  skew_ns off_mean
   clk all              3991    3.232    3.400    3.602    0.369    0.201
   hclk all              229    1.822    1.969    2.069    0.247    0.147
   clock targets: all met

4 Slew after the antenna diodes
===============================

The routed database before the ECO stage also carries data pins over the
slew limit: 45 slew pins and one capacitance pin at ss in run-22 (on the
extraction of the clock reports), 54 in A and 14 in D. Counted on the
global-route estimate in A's route stage, 15 slew and 3 capacitance pins
were left after the repairs and 65 after the antenna diodes. Two ways to
repair after the diodes were tried on A's clock tree, and neither ran:

* the repair block after the diodes (ROUTE_ANTENNA_REPAIR=1) stopped with
  EST-0104 (inconsistent parasitics state), in the antenna repair inside
  the block and, with that left out, in the incremental route after the
  estimate;
* a new global route of the repaired design from the start, in a session
  of its own, ended with GRT-0116 (global routing finished with
  congestion).

The repair after the diodes therefore stays with the ECO stage (design
review R26).

5 Not run
=========

None of the trials ran the ECO stage, finish or sign-off, and none ran on
release 1.3's placement, whose spare islands and RTL differ; the release run
judges that.
