.. ===========================================================================
.. eco-plan-1.rst: first spare-cell plan of change 1.2.1
.. ===========================================================================

===================================================================
eco-plan-1: the node-pair change planned on the release 1.2 layout
===================================================================

1 Run
=====

The planner (``make eco-plan``, commit 8e28c1b) ran on copies of a clean
rebuild's release 1.2 final netlist and database, its synthesized netlist
and its spare list, placed under ``build/`` and named by ECO_BASE_DIR. The
patched RTL was synthesized by ``make eco-synth``. The run took 8 min 45 s
on one core. A development run on the same rebuild's clock-tree database
(ECO_BASE_DB and ECO_BASE_NETLIST set to ``4_cts``) came first, and an
earlier plan of the final netlist (commit 9e926f4) placed each patch on one
island (section 5).

2 Changed compare points
========================

The layout netlist was first proved equivalent to its own synthesized
netlist at all 5,016 compare points. Against the patched synthesis, 116
flop next states differ, each shown by a simulation pattern, and ABC proved
the other 4,900 equal after 10 counterexamples had been added to the
patterns. No output, reset, clock-gate enable or macro input changes, and
the patch needs no new flop. The changed flops are listed below by group.

========================================  =====
Flops                                     Count
========================================  =====
u_ahb_bridge.xfer_wdata                   64
u_ahb_bridge.xfer_entry                   9
u_ahb_slave.op_entry                      9
u_ahb_slave.stage_entry                   9
u_ahb_slave.stage_age                     4
u_ahb_bridge.xfer_register                3
u_ahb_bridge.xfer_region, xfer_words      4
u_ahb_slave.op_region, op_high, op_write  4
single flops                              10
========================================  =====

The single flops are ahb_hreadyout, ahb_hresp, u_request_sync.d,
xfer_write, flight_flush, stage_load, stage_sent, stage_session,
stage_valid and waiting.

3 Patch
=======

Six patch points carry the change, each accepted only after ABC proved
every compare point downstream of its moved pin. The patch points are
given below with the flops they right and their spare gates.

=====  ====================  =====  ===================================================
Patch  Point                 Flops  Gates (inputs)
=====  ====================  =====  ===================================================
1      pin on stage_valid    30     nor2_1 (_15933_, _16033_)
2      net _16062_           35     a21oi_1 (_16034_, _16061_, _16055_), or2_1 (_15933_, a21oi)
3      pin on _16033_        48     inv_2 (net9718)
4      pin on net4572        1      inv_2, o21ai_1 (_00082_, _01970_, inv)
5      pin on net6801        1      inv_2, nand3_1, and2_1
6      pin on _12241_        1      nand3_1 (_02364_, _12206_, _12988_)
=====  ====================  =====  ===================================================

Patches 4, 5 and 6 right u_request_sync.d (xfer_req), waiting and
ahb_hresp, the three flops of the unpaired high word. The plan moves six
load pins, one of them the input of repair buffer load_slew9729 on
stage_valid. Gate _29892_ (a21oi_1) drives nothing afterwards, so its
output is cut and its inputs are tied to sess_0's tie-low net. The plan
holds 81 commands and touches 33 nets.

4 Spare gates
=============

Ten spare gates are used. Each gate is placed on the free spare nearest
the cells it connects. The table gives them by island.

========  ===========================================================
Island    Gates
========  ===========================================================
sess_0    a21oi_1, and2_1, inv_2 x2, nand3_1, nor2_1, o21ai_1, or2_1
sess_1    nand3_1 (patch 6)
logic_10  inv_2 (patch 5)
========  ===========================================================

The longest summed distance from a spare gate to its loads is 256 um
(spare_logic_10_20, the inverter of patch 5, to its nand3_1 in sess_0).

5 Proof and trials
==================

The written plan, applied to the final netlist, was proved equivalent to
the patched synthesis at 5,016 compare points by ABC cec in 11.9 s, in
functional mode (scan_en and test_mode at 0) with flops matched by name.
The runs are compared below. The 4_cts run and the first final-netlist
run placed each patch on one island.

===========================  =========  ===========  ===========
Figure                       4_cts      6_final,     6_final
                                        one island   per gate
===========================  =========  ===========  ===========
Cells in the netlist         25,958     29,371       29,371
Changed flops                116        116          116
Patch points                 6          6            6
Spare gates                  10         10           10
Moved load pins              6          6            6
Dead gates                   1          1            1
Nets touched                 33         32           33
Proof of the plan            11.3 s     11.4 s       11.9 s
===========================  =========  ===========  ===========

Both final-netlist plans were applied to the final database by
``flow/eco/apply.tcl`` at 3 threads, outside make. The first attempt of the
one-island plan stopped at RESET_B of ahb_hrdata[0] (DRT-1231), as the
script expects on release 1.2, and its second attempt finished in 1,172 s.
The per-gate plan started with that attempt's reroute list and finished in
562 s. Every command was accepted. The checks of the two ECO databases are
listed below.

======================================  ===========  ===========
Check of the ECO database               one island   per gate
======================================  ===========  ===========
nets changed by the plan                32           33
router violations                       0            0
unrouted nets                           0            0
antenna nets (among changed nets)       1 (1)        0 (0)
other nets changed by the router        24           29
power grid, placement                   pass         pass
======================================  ===========  ===========

In the one-island plan, _12241_ ran about 230 um to patch 5's and2_1 in
sess_1, and both antenna rounds left it in violation. That result led to
the per-gate placement. In both plans net _16062_, the cut output of the
dead gate, has no driver and no load, which the ECO report marks for a
check.

A trial in which a net-level point could read its own net ended with 9
patch points and 13 gates and stopped on a move of a spare gate's input
(fixed in 4e462b9). The choice of patches is greedy, so a small change to
the search can move the result by several gates.

6 Not checked
=============

The sign-off equivalence check was not run on either ECO database, and
neither was signed off. The planner's proof compares next-state and output
functions only. Flop and clock-gate clock pins and scan mode are not
compared, and scan_out is left out. Timing of the new nets, among them the
256 um inverter output of patch 5, was not checked.
