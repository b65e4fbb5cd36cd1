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
run-3          45838c8  sign-off (g)        -1.161    -16.760   +0.056     0         559    0.174
trial-fence    45838c8  clock tree (h)      +0.065    0         +0.150     n/a       n/a    0.174
run-4          e745849  sign-off (i)        -0.185    -0.678    +0.070     0         0      0.174
run-5          6b7c0f1  sign-off (j)        +0.051    0         +0.099     0         0      0.174
run-6          0f9896e  sign-off (k)        -0.378    see (k)   +0.103     0         n/a     0.190
run-7          fe81599  sign-off (l)        +0.116    0         +0.097     0 (m)     0      0.190
run-8          206750b  sign-off (n)        +0.116    0         +0.097     0 (m)     0      0.190
run-9          a1cddc0  release (o)         +0.076    0         +0.032     0 (m)     0      0.190
run-10         b799f52  sign-off (p)        -0.055    -0.055    +0.086     0 (m)     0      0.190
run-11         ea2e556  global route (q)    n/a       n/a       n/a        0 (r)     n/a    not read
run-12         8b6ad05  ECO stage (s)       +0.068    n/a       +0.118     0 (r)     0      not read
trial-eco-12   fcc5be1  sign-off (t)        +0.111    0         +0.085     0 (r)     0      not read
run-13         fcc5be1  global route (u)    n/a       n/a       n/a        n/a       n/a    not read
run-14         2c74cd6  release (v)         +0.111    0         +0.085     0 (r)     0      not read
run-15         bbf8ca5  global route (w)    +0.000    0         +0.150     4         n/a    not read
run-16         4a8a548  clock tree (x)      n/a       n/a       n/a        n/a       n/a    not read
trial-recover  2c74cd6  ECO stage (y)       n/a       n/a       n/a        n/a       n/a    not read
run-17         6365b36  sign-off (z)        -0.122    -0.122    +0.005     0         0      0.286
trial-eco-17   f8df282  sign-off (aa)       +0.192    0         +0.044     0         0      0.287
run-18         2c87a34  release (ab)        +0.192    0         +0.081     0         0      0.287
run-19         2c87a34  sign-off (ac)       +0.192    0         +0.081     0         0      0.287
eco-trial-1    bb2126b  ECO sign-off (ad)   +0.193    0         +0.081     0         0      0.287
eco-trial-3    c460cb7  ECO sign-off (ae)   +0.193    0         +0.081     0         0      0.287
run-20         9c653fb  release run (af)    +0.195    0         +0.081     0         0      0.287
eco-li1-4      ce34f84  ECO sign-off (ag)   +0.195    0         +0.081     0         0      0.287
run-21         ce34f84  release run (ah)    +0.193    0         +0.081     0         0      0.287
run-22         5ff613f  release run (ai)    +0.195    0         +0.081     0         0      0.287
trial-landings 97ffbae  detail route (aj)   n/a       n/a       n/a        n/a       0      not read
clock-tap-1    18e4950  detail route (ak)   n/a       n/a       n/a        0         0      not read
run-23         18e4950  global route (al)   0         0         +0.144     6         n/a    not read
run-24         3d50936  sign-off (am)       -0.126    see (am)  +0.081     0         0      0.294
run-25         f0108e6  global route (an)   n/a       n/a       n/a        0         n/a    not read
run-26         10565c4  global route (ao)   n/a       n/a       n/a        0         n/a    not read
run-27         03f9953  ECO stage (ap)      -0.567    n/a       +0.013     0         0      not read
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

(g) At global route, after repair, WNS was -0.154 ns and TNS -0.324 ns on
estimated parasitics. The figures in the row are extracted, from the final
database (routed database with fill, the ECO's repair off) and its sign-off
run: DRC found 559 met3 minimum-area markers, left by an extraction in the
ECO session; every check that reads the final netlist stopped on a net and a
cell of one name. SIGNOFF FAIL. See run-3.rst.

(h) The lanes-only fence, on 4 threads; the table gives the clock tree's
figures. Neither fence was kept (trial-fence.rst).

(i) Sign-off on the final database (setup and hold from it); at the
slow corner the finish report gave -0.179 ns. DRC and LVS pass, as do routing, antennas, equivalence, the
RTL comparison, gate-level simulation, power and IR drop. See run-4.rst.
Area is the scan-replaced cell area of the synthesized netlist, as in the
rows above; the final design area is 1,815,084 um2 with the macros (49%).

(j) Built from the sources in a second worktree; the stitcher's fix changes
the placement. Sign-off figures; the ECO round was rejected when its
detailed route stopped. See run-5.rst.

(k) Forwarded session loop, grid from the IR budget, leaf-only trees and
SRAM pin buffers, on 8 threads; slacks from the ECO stage's extraction at
the slow corner; both ECO rounds were rejected. Sign-off at bf038e1. Area is
the standard-cell area of the synthesized netlist (1,694,167 um2 with the
macros, so 0.168 mm2 of cells before scan replacement, about 0.190 mm2
after). See run-6.rst.

(l) Repair after the antenna diodes with margins from run-6's estimate gap,
resistance-aware layers, one clock buffer an SRAM, detailed route in a
session of its own, and an ECO stage of two sizing rounds that stood; clock
tree and global route at 4e5f9f3 on 8 threads, the rest on 14 threads.
A first sign-off at e9bb647 was SIGNOFF OPEN (setup +0.116 ns, hold
+0.067 ns; open: electrical, 5 slew pins at ss and one capacitance miss);
the final ECO of fe81599 buffered those three routes, and its sign-off is
SIGNOFF PASS (29 checks; figures in the row). See run-7.rst, section 6.

(m) Before the repairs; the repair after the antenna diodes may end global
route with overflow, which the detailed route cleared (0 violations).

(n) One make signoff from a clean checkout at 10 threads: SIGNOFF PASS
(29 checks) and ``signoff run --release`` PASS (30 checks); databases
byte-identical to run-7's from placement to detailed route. The project's
clock-target check missed the clk skew targets, so make signoff exited 2.
See run-8.rst.

(o) As run-8, with the ECO stage's clk balance on extracted parasitics:
SIGNOFF PASS (29 checks), every project check passing, clk skew 0.361 ns
at ss, and ``signoff run --release`` on the same clone. Release 1.0. See
run-9.rst.

(p) Sized clock tree and clk1 held low, from a clean checkout at 7 threads;
no ECO round stood, so the routed database went to sign-off: SIGNOFF FAIL
(slack, electrical), 69.38 mW. A trial of the ECO stage of 8e766aa on its
routed database let round 3 stand (setup +0.039 ns, hold +0.047 ns). See
run-10.rst.

(q) Gated RTL and branch matching in the clock stage, from a clean
checkout at 8 threads; stopped in the global-route stage (GRT-0232 after
1,637 antenna diodes). See run-11.rst.

(r) The global route before the repairs.

(s) Margin 10 at the first antenna repair and the repair after the diodes
left to the ECO stage, from a clean checkout at 8 threads. Stopped by hand
in the first round of its ECO stage; the figures are the stage's own
extraction of the routed database. See trial-eco-12.rst, section 1.

(t) The detailed route, ECO stage and finish of the gated design, from
run-11's third global-route trial, at 7 threads; the ECO stage is
fcc5be1's. Sign-off on its files passed every check but the record. See
trial-eco-12.rst.

(u) A clean checkout at 8 threads, stopped by hand in its global-route
stage because its commit still held pending rows. See run-14.rst,
section 1.

(v) As trial-eco-12, from a clean checkout at 8 threads: SIGNOFF PASS,
every project check passing, and ``signoff run --release`` on the same
clone. Release 1.1. See run-14.rst.

(w) The first clean checkout with spare cells, at 8 threads: the first
global route overflowed by 4 at u_sess_b1_hi's pin edge beside a spare
island, and make stopped. The slacks are the clock stage's, on the
placement estimate. See run-15.rst.

(x) A clean checkout at 8 threads, stopped by hand in its clock stage
because its spare islands had moved up to 200 um to fit. See run-15.rst,
section 4.

(y) Trials of release 1.1's recovery round on copies of trial-eco-12's
database after its first round, 4 threads, to find its signal 11. See
trial-recover.rst.

(z) A clean checkout at 8 threads. Its ECO stage stopped twice on
DRT-1231, no round stood, and the routed database failed sign-off on
setup, slew and antennas; stopped by hand in its own checks. Area is
sign-off's cell area, spares included. See run-17.rst.

(aa) The ECO stage of f8df282 on a copy of run-17's databases at 8
threads, then finish, views and sign-off: SIGNOFF PASS, 29 checks. The
clock targets of the routed database and the scan-input check failed.
See run-17.rst, section 4.

(ab) A clean checkout of f8df282 at 8 threads, moved to 2c87a34 during its
detailed route (no stage input changed): SIGNOFF PASS, and ``signoff run
--release`` on the same clone. Every project check passed but the clock
targets of the routed database. Release 1.2. See run-18.rst.

(ac) A clean checkout of 2c87a34 at 8 threads, nothing moved while it
ran: SIGNOFF PASS with the sign-off figures of run-18 to the last digit.
The base of change 1.2.1. See run-19.rst.

(ad) Change 1.2.1 on run-19's database, a trial in the project folder:
SIGNOFF FAIL on frozen (the [frozen] table named the layers that change),
antenna (1 net) and electrical (36 slew and 4 capacitance pins at ss).
Overflow is that of the base. See eco-trial-1.rst.

(ae) Change 1.2.1 with the load-aware plan and guided routes: SIGNOFF FAIL
on electrical (15 slew pins at ss, 3 at tt), with frozen li1 open. See
eco-trial-3.rst.

(af) A clean checkout of 9c653fb at 8 threads, nothing moved while it ran:
the 1.2 base again with SIGNOFF PASS and run-19's databases, then change
1.2.1: SIGNOFF FAIL on parasitics (one tie net), with frozen li1 and
electrical open, and the mask check failed on one li1 pad. Not released.
The figures in the row are the change's. See run-20.rst.

(ag) Trial M: the ECO stage of ce34f84 (a pin via that no li1 step can
place reroutes its net with the via's cut place blocked) on run-19's
database with run-20's plan, at 8 threads: mask check 0 differences,
SIGNOFF OPEN with only frozen li1 (the 'tool:' row) and electrical open.
See eco-li1-4.rst.

(ah) A clean checkout of ce34f84 at 8 threads, nothing moved while it ran:
the 1.2 base again with SIGNOFF PASS and run-19's databases, then change
1.2.1: SIGNOFF OPEN on the two pending rows (frozen li1, slew), every
project check passed, mask check 0 differences. Its planner took
eco-trial-3's plan, not run-20's, by the order of a Python set. The
figures in the row are the change's. See run-21.rst.

(ai) A clean checkout of 5ff613f at 8 threads, nothing moved while it ran:
the 1.2 base again with SIGNOFF PASS and run-19's databases, then change
1.2.1 with run-20's plan (the planner's copies now sorted) and an ECO
database byte-identical to trial M's: SIGNOFF OPEN on the two pending
rows, every project check passed, mask check 0 differences. The figures
in the row are the change's. See run-22.rst.

(aj) The spare output landings of release 1.3 on a copy of run-22's global
route at 4 threads: a reduced detailed route (iterations 0 to 3) and then
the detailed-route stage with every iteration and its antenna rounds, 575
landings and no router marker left; DRC is the router's count. See
trial-landings.rst.

(ak) Four clock-stage trials on release 1.2's placement, 5 and 6 threads,
through the detailed route: gate taps by group (commit 4609231) and
register taps by 550 um bins (commit 18e4950) met every clock target of
plan 7.5 before the ECO stage. See clock-tap-1.rst.

(al) The first release run of 1.3: a clean clone of 18e4950 stopped at its
first global route on GRT-0116, 6 overflowing places at the pin edge of
u_sess_b1_hi. Slacks are those after the clock stage. See run-23.rst.

(am) The second release run of 1.3, a clean clone of 3d50936: the views
stage stopped on the spare list (the ECO stage had dropped all 600 landing
wires), and ``signoff run --release`` on the clone failed slack (two
endpoints, -0.245 ns in all), clocks (hclk register slew at tt) and
record. See run-24.rst.

(an) The third release run of 1.3, a clean clone of f0108e6: stopped in
the global-route stage on DPL-0036 for three repair buffers over macros.
See run-25.rst.

(ao) The fourth release run of 1.3, a clean clone of 10565c4: stopped as
run-25 did, with the wider legalization argument reported as the same
window. See run-26.rst.

(ap) The fifth release run of 1.3, a clean clone of 03f9953: stopped in
round 3 of the ECO stage on GRT-0116; slacks are those of the ECO stage's
row before its first round. See run-27.rst.
