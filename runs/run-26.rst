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

The legalization that fails is repair_design's own, which places each
buffer it inserts in a window of 500 sites and 100 rows: on a copy of
run-25's clock-tree database, a ``detailed_placement -max_displacement
{2000 400}`` before the repair reported a window of 4,347 sites and 147
rows (the argument is in um), and the repair after it still reported 500
by 100 and stopped on DPL-0036. With the wires split at 1,000 um instead
of 700 (``repair_design -max_wire_length``), the repair placed every
buffer on that database, and the global-route estimate after its
incremental route showed 33 slew and 1 capacitance pins. Commit 03f9953
takes 1,000 um and sets the stage's window back to ``{1000 200}``.

The ``signoff run --release`` that the run script starts after make was
stopped, since there was no layout.
