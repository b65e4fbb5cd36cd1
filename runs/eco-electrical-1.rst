.. ===========================================================================
.. eco-electrical-1.rst: slew and load of the node-pair ECO nets
.. ===========================================================================

======================================================
eco-electrical-1: slew and load of the node-pair ECO
======================================================

1 Cause
=======

The first full trial of change 1.2.1 failed only the electrical check. At
ss, 36 pins were over the 0.75 ns max transition (worst 2.222 ns at
spare_sess_0_14/A) and 4 over max capacitance (_30462_/Y 77.8 fF against
50.4 fF). Every failing net is an input or output of the patch. The
patch logic sits near x 1080 to 1160 um, y 600 to 625 um, and the
nearest island with free gates (sess_0) is 112 um away, so each input of a
spare gate adds a new branch of 120 to 160 um to an existing net. The
trial's extraction gives about 0.21 fF per um at ss (_02364_: 77.8 fF on
308 um and four pins), and the x1 drivers of the patch nets reach 0.75 ns
at the loads given below.

==========  =============================  =====================
Master      Load at 0.75 ns (0.3 ns in)    max_capacitance (ss)
==========  =============================  =====================
nor3_1      13.7 fF                        29.3 fF
o221ai_1    16.8 fF                        39.4 fF
nor2_1      25.0 fF                        50.4 fF
nand3_1     30.8 fF                        63.2 fF
nand2_1     46.7 fF                        93.4 fF
inv_1       60.8 fF                        115.4 fF
buf_2       97.8 fF                        198.7 fF
==========  =============================  =====================

Two causes add up. The incremental global route sent the long nets
around the SRAM pin band, at up to 2.45 times the rectilinear spanning
tree of their pins, and several literals of the plan are driven by gates
that could not take even the shortest branch to the island (nor3_1
_25671_ on _12206_, o221ai_1 _26597_ on _01970_, nor2_1 _30462_ on
_02364_).

2 Fix
=====

``flow/eco/apply.tcl`` now replaces the global route's guides of every
net of the plan by the gcells around the rectilinear spanning tree of its
pins, one gcell wider on each side, on met1 to met4. The detailed router
then takes a near-monotone path.

``flow/eco/plan.py`` keeps its functional search and proof, then places
and repairs each patch electrically, the most overloaded patch first.
Each patch goes to the island with the least predicted overload. An
overloaded input is taken from a buffered or inverted copy of the net
(_12206_ from net4852, the output of buf_2 place4853) or computed again on
a spare gate from the net's own inputs (_02364_ as nor2_1 of net7029 and
net5551, both buf_2 outputs), and a spare buffer drives the patch's load
pins where its gate cannot. A step is taken only for 5 fF less overload,
so that a small gain does not push a later patch out of sess_0. The
prediction (``flow/eco/loads.py``) is the spanning tree times 1.1, at
0.21 fF per um, plus the pin capacitance, against 0.85 of the lower of
max_capacitance and the load that gives 0.75 ns. The planner writes
``reports/eco_loads.rpt`` and fails when a net is over, and
``make test-eco-loads`` shows that check failing on a nor3_1 that drives a
far spare input.

3 Runs
======

Each attempt ran on the release 1.2 final database of this build with
the plan commands of the planner, through apply.tcl (two attempts each,
the first stopping at RESET_B of ahb_hrdata[0] as expected) and
``flow/eco/timing.tcl``. The violators were listed with
``report_check_types`` on that SPEF at the slow corner in func mode.

======================  ============  ============  ============
Figure                  trial         plan 1.2.1-a  plan 1.2.1-b
======================  ============  ============  ============
plan                    trial plan    trial plan    repaired
route guides            global route  spanning      spanning
spare gates             10            10            14
plan commands           81            81            99
slew pins (slow)        36            34            15
capacitance pins        4             1             0
worst slew (ns)         2.222         1.959         1.444
nets over a limit       10            10            4
router violations       0             0             0
antenna nets            1             0             0
func setup, eco paths   +7.269        +8.522        +9.187
======================  ============  ============  ============

The trial's figures are from its sign-off reports. Attempt a shows the
route alone: the routed lengths fell to 1.00 to 1.21 times the spanning
tree (trial: 1.00 to 2.45), some of them given below.

==========  ============  ===========  ============
Net         Spanning um   Trial um     Guided um
==========  ============  ===========  ============
_02364_     137.7         308.3        137.3
_12241_     234.2         369.2        237.1
_15933_     217.9         402.1        220.2
_01970_     130.6         260.5        136.8
eco_p5_3    229.0         374.2        234.5
eco_p6_1    128.3         314.6        154.4
==========  ============  ===========  ============

Attempt b is the repaired plan (6 patch points, 14 spare gates in sess_0
and logic_19, 1 dead gate, ABC equivalent at 5,016 compare points in
17.3 s). Its remaining violators are the four nets that the planner
reported over, given below with the predicted load and its allowed share
in fF and the slow-corner slew.

===========  ==================  ===========  ==============  ==========
Net          Driver              Routed um    Load / allowed  Slew (ns)
===========  ==================  ===========  ==============  ==========
_01970_      o221ai_1 _26597_    142.3        34.2 / 14.2     1.444
_12988_      nand3_1 _26542_     132.5        34.7 / 26.2     0.842
_12241_      nand2_1 _25723_     233.4        54.6 / 39.7     0.821
_15933_      inv_1 _29753_       223.3        63.4 / 51.6     0.800
===========  ==================  ===========  ==============  ==========

The planner also reported _16094_ (59.0 fF against 51.6) and eco_p4_2
(19.6 against 19.2), which passed. No spare can relieve the four nets
as the islands are placed. _01970_ feeds the o21ai_1 of patch 4 and has
no copy, and no island holds an o221ai_1. _12988_ is driven by
_26542_, whose input B patch 5 moves, so it cannot be computed again. _15933_ has a copy (u_ahb_slave.stage_session) of the opposite
polarity, but both inv_2 of sess_0 serve patches 3 and 4. Computing _12241_ again
would move its load onto _02364_, whose nor2_1 is weaker still. The
limits can then be met only by another choice of patch points or
functions, which the electrical repair does not make.

Three further planner variants were run and not kept. With the
predicted overload ranked ahead of the proved gain in the search, or
with equivalent literals chosen by their drivers' load, the first patch
was rejected by ABC 21 and 16 times (the plain search: 12 before its
proof), and the two runs were stopped at 600 s and 320 s with no plan. With the overload only breaking ties between patches of
equal gain and cost, the plan came out with the same six nets predicted
over (patch 4 again reads _01970_).

The sign-off tool's electrical check (``signoff run --only electrical``)
on the database of attempt b passed 15 of its 19 items. Capacitance and
fanout pass at every corner in both modes, and slew passes at ff. The
failing items are given below, against the trial.

=============  ==================  ==================
Corner         Trial               Attempt b
=============  ==================  ==================
ss, slew       36 pins, 2.222 ns   15 pins, 1.444 ns
ss, capacity   4 pins, 77.8 fF     0 pins
tt, slew       20 pins, 1.196 ns   3 pins, 0.813 ns
ff, slew       5 pins, 0.766 ns    pass
=============  ==================  ==================

At tt only _01970_ is left (spare_sess_0_17/A2, _26597_/Y and the D pin of
u_ahb_bridge.xfer_region[0]).

4 Not checked
=============

No other sign-off check was run on the database of attempt b. The typical
corner is not in eco_timing.rpt.
The router changed 16 nets outside the plan in attempt b, three clock
nets of the session tracker among them, whose effect on skew was not
checked. The apply of attempt a ran its detailed route at 8 threads,
since THREADS was not set in its environment. The planner's gate count
per island and the prediction constants come from this one plan.
