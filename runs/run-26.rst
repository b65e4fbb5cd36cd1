.. ===========================================================================
.. run-26.rst: fourth release run of 1.3, stopped in the global-route stage
.. ===========================================================================

==================================================================
run-26: make signoff of 10565c4, stopped by DPL-0036
==================================================================

A fresh clone of commit 10565c4 in an empty folder, with nothing moved
while it ran (23:08 to 23:18)::

   make signoff THREADS=8 SIGNOFF_JOBS=8

Commit 10565c4 writes the spare output landings in the finish stage and
passes ``-max_displacement {2000 400}`` to the legalization after the
repair on the global route. The clock-tree database is md5-equal to
run-25's (40775391). The stage stopped as run-25 did, on the same three
repair buffers, and the legalizer reported the same window::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:          3
   [ERROR DPL-0036] Detailed placement failed.

So the wider argument did not widen the window that the legalizer used.
The ``signoff run --release`` that the run script starts after make was
stopped, since there was no layout.
