.. ===========================================================================
.. trial-route-1.rst: first clock tree and route of the full design
.. ===========================================================================

=================================================
trial-route-1: first clock tree and route
=================================================

1 Result
========

The place-2 database was taken through the clock tree, global route,
antenna repair and detailed route in a trial folder, on 8 threads. It did
not reach finish: the antenna reroute after detailed routing was stopped.

==============================  ==========  ====================================
Stage                           Run time    Figures
==============================  ==========  ====================================
Clock tree                      145 s       WNS -0.751 ns, TNS -1.945 ns, hold +0.150 ns
Global route                    265 s       0 overflow after 22 extra iterations, 2.07 m of wire
Repair at global route          178 s       WNS -1.521 ns, TNS -3.791 ns, hold +0.150 ns
Antenna repair                  134 s       4,153 diodes, 11 nets still failing
Detailed route                  2,496 s     17,480, then 1,906, then 0 violations; 135 antenna nets
==============================  ==========  ====================================

The clock tree had an insertion delay of about 3.55 ns at the slow corner
and 1.40 ns at the fast one.

==========  =========  =============================  =========  ======================
Corner      clk skew   Port registers, off the mean   hclk skew  Register clock-pin slew
==========  =========  =============================  =========  ======================
slow        0.586 ns   0.199 ns                       0.353 ns   0.300 ns
typical     0.293 ns   0.130 ns                       0.200 ns   0.201 ns
fast        0.196 ns   0.096 ns                       0.136 ns   0.157 ns
==========  =========  =============================  =========  ======================

2 Diagnosis
===========

Every setup violation came from the constraints and not from the logic; the
best register-to-register slack in the clk group was +0.060 ns after global
route.

* hresetn into the core's reset synchronizer was held to the 13.33 ns
  crossing bound after its 11 ns input delay (-1.52 ns).
* scan_out[6] was held to its 10 ns shift budget at the functional period
  (-0.75 ns).
* Placement repair inserted sky130_fd_sc_hd__probe_p_8, whose output is on
  met5, and global routing stopped with GRT-0029 until it was swapped.
* The macros' unused clk1 pins were tied to clk and became eight far clock
  sinks, with the worst clock slew of the tree (0.445 ns at typical).
* 29 clock nets exceed the 150 ps clock-pin slew at the typical corner, on
  long leaf nets (155 to 270 um of average sink wire).

3 Fix
=====

clk1 is tied low, dont_use applies from placement on, hresetn has its own
20 ns bound into the core with the reason written, and scan_out is timed in
shift mode only. The clock slew at typical and the placement by region are
left open. The next run is run-1, the full flow from a clean build.
