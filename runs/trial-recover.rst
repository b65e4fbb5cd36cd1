.. ===========================================================================
.. trial-recover.rst: trials that found why the recovery round crashed
.. ===========================================================================

=======================================================================
trial-recover: the ECO stage's recovery round and its signal 11
=======================================================================

1 Question
==========

The ECO stage's power recovery round (flow/dpi_classifier/recover.tcl of
release 1.1, run only with ECO_RECOVER=1) downsized cells with slack and
took out short repair buffers. Its one trial on a whole ECO stage
(runs/trial-eco-12.rst, section 6) resized 1,618 cells, took out 797
buffers and stopped OpenROAD with signal 11. These trials find where and
why, on copies of that trial's database after its first round, with a
standalone copy of the round's commands and time marks between them, at
4 threads under gdb.

2 Where it stops
================

The trial's output ends with the round's own line and the signal; the
detailed route's first message never follows, so the crash lies in
``global_connect`` or ``global_route -end_incremental``::

   recovery: 1618 cells resized, 797 buffers removed
   eco round recover: 1618 new, resized or moved cells, 3825 nets rerouted
   Signal 11 received

With the buffer removal alone, the copy stopped the same way in 3 of 3
runs, inside the global router::

   MARK 15:34:22 global_route -end_incremental
   Thread 1 "openroad.bin" received signal SIGSEGV, Segmentation fault.
   #0  grt::GlobalRouter::updateDirtyRoutes(bool) ()
   #1  grt::GlobalRouter::endIncremental(bool) ()

The binary has no debug symbols. Its machine code reads a field of a null
router object for a net in the router's list of changed nets, which a net
destroyed while the route is incremental would leave.

3 Trials
========

The table gives each trial's change set and where it ended.

=====================================  =======  =======  =======================  ==================
Trial                                  Resized  Removed  end_incremental          Detailed route
=====================================  =======  =======  =======================  ==================
Buffers only (3 runs)                  0        809      signal 11 every run      not reached
Halves of that list                    0        405/404  passed / signal 11       not run
Lists of 20 and 21 buffers             0        20, 21   signal 11                not run
Quarters of the 21-buffer list         0        5 or 6   passed                   not run
Buffers only, nets destroyed after     0        809      passed                   not run
Resizing only                          1,710    0        passed                   0 violations, 32 min
Whole round                            1,644    794      passed                   0 violations, 41 min
Whole round, nets destroyed after      1,644    794      passed                   not run
=====================================  =======  =======  =======================  ==================

The trigger is the buffer removal's ``odb::dbNet_destroy`` on each removed
buffer's output net while global routing is incremental. Destroying the
same nets after ``global_route -end_incremental`` passed every time, and
the resizing never crashed. Which sets of nets crash is not known: lists of
20 and 21 buffers crash, each quarter of the 21-buffer list passes.
The whole-round copies in a fresh session did not crash, while the
original ran after round 1 in the same session at 7 threads and its stack
differs, so the two are not shown to be the same fault, only to stop in
the same command.

4 Outcome
=========

A fix would keep the emptied nets until after the incremental route and
leave them out of the reroute list. No such round was taken through
extraction, timing and power. Release 1.2 therefore takes the round out of
the flow (commit c0438dd); the power targets are met without it. Not run:
the round with the fixed order through a detailed route and its judgement.
