.. ===========================================================================
.. run-25.rst: third release run of 1.3, stopped in the global-route stage
.. ===========================================================================

==================================================================
run-25: make signoff of f0108e6, stopped by DPL-0036
==================================================================

A fresh clone of commit f0108e6 in an empty folder, with nothing moved
while it ran (22:56 to 23:06)::

   make signoff THREADS=8 SIGNOFF_JOBS=8

Commit f0108e6 holds run-24's two clock fixes: the ECO stage leaves the
taps in place, and the clock stage gives wide register groups on inner
tree buffers a leaf each part. Synthesis, floorplan, placement and the
clock stage completed, and the first global route ended without overflow
(145 s). The legalization after the repair on the global route then
stopped::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:          3
   [INFO DPL-0035]  wire9483
   [INFO DPL-0035]  wire9646
   [INFO DPL-0035]  wire9293
   [ERROR DPL-0036] Detailed placement failed.

The three cells are buffers that the repair put on long wires. The window
``-max_displacement {1000 200}`` allows half its size each way, 500 sites
(230 um), which is less than half of a macro's 480 um width, so a buffer
over the middle of a macro finds no row. run-24, with the same placement
and another clock tree, passed this step. Commit 10565c4 doubles the
window to ``{2000 400}``, 460 um and 544 um each way. The change was not
tried on its own before the next release run.
