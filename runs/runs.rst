.. ===========================================================================
.. runs.rst: table of the flow runs of dpi_classifier
.. ===========================================================================

=========================
dpi_classifier: Flow Runs
=========================

Each run below is recorded in a file of its name, except where the table says
otherwise. Slacks are at the slow corner in functional mode (setup) and at
the fast corner (hold), with ideal clocks before the clock tree. Area is the
standard-cell area without the macros.

=============  =======  ==================  ========  ========  =========  ========  =====  ==========
Run            Commit   Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)
=============  =======  ==================  ========  ========  =========  ========  =====  ==========
place-1        (a)      placement           -0.974    -1.046    +0.100     n/a       n/a    0.174
place-2        da96201  placement           +0.330    0         +0.099     n/a       n/a    0.174
trial-route-1  da96201  detailed route (b)  -1.521    -3.791    +0.150     0         0 (c)  not read
place-3        2470887  clock tree (d)      +0.304    0         +0.150     n/a       n/a    0.174
run-1          2470887  global route (e)    +0.304    0         +0.150     n/a       n/a    0.174
run-2          757905f  global route (f)    +0.984    0         +0.150     42        n/a    0.174
run-3          45838c8  route (g)           -0.154    -0.324    +0.133     0         0 (g)  0.174
=============  =======  ==================  ========  ========  =========  ========  =====  ==========

Notes to the table:

(a) The working tree just before commit da96201.

(b) The antenna round after detailed routing was stopped, so the run has no
final database. WNS and TNS are from the repair at global route, and every
violation came from constraints fixed in commit 2470887.

(c) Zero router violations after three iterations, with 135 nets still
breaking the antenna rules.

(d) The placement and clock tree of run-1, the full flow from a clean build
at commit 2470887, in which the macros' clk1 pins were tied low. Placed, the
worst clk slack was +0.843 ns and hold +0.076 ns; after the tree, the worst
clk slack was +0.304 ns and hold +0.150 ns, with a clk skew of 0.747 ns at
the slow corner. The tie of clk1 left eight unclocked macro clock pins, which
check_setup reports, so it was undone in the next commit; the rest of run-1
goes on from this database.

(e) Stopped at global route on a pin outside the die (GRT-0209); the
slacks are those of its clock tree, as for place-3.

(f) Stopped at global route with 42 overflows in the session channel; the
slacks are those of its clock tree.

(g) Slacks from the report after repair at global route (estimated
parasitics); the worst clk path ends on u_rule_b1_lo csb0, in the walk loop,
at -0.102 ns. Detailed routing ended with 0 router violations and 137
antenna nets; the antenna round rerouted them to 0 router violations and 4
antenna nets (3,326 s for the stage). No ECO, fill or GDS yet.
