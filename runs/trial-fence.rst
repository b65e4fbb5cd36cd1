.. ===========================================================================
.. trial-fence.rst: placement fences for the walk lanes and contexts
.. ===========================================================================

=================================================
trial-fence: placement fences for the walk lanes
=================================================

1 Question
==========

In run-3 the placer packed every unit into the western half of the strip at
its target density: the rule_walker lane registers stood at x 1,560 to
1,780 um, up to 1,400 um from the rule macros (x 2,140 to 3,160 um), and the
walk loop missed setup by 1.161 ns at the slow corner after routing. The
block plan puts the lanes in the rule cluster's channel and the walk
contexts in the context column. The trial asked whether fences for global
placement, as the plan draws the regions, shorten the loop.

2 Method
========

Two trial placements from run-3's floorplan database (built at commit
45838c8), on 4 threads, as STAGE_DIR runs of 3_place.tcl with a fence script
that was not kept:

* lanes: an exclusive region over the rule channel (x 2,140 to 3,160 um,
  y 412.5 to 634.7 um) holding the lane registers, the captured rule words
  and the 494 logic cells that feed only them or the rule macros; the fence
  shaped global placement only and was removed before repair and
  legalization.
* lanes and contexts: the same, and a second region over the context column
  (x 1,720 to 2,140 um, full height) for the 576 context registers and
  clock gates.

Inclusive regions were ignored by the placer, and regions covering the
whole core left no room for the other cells (GPL-0301, 634%).

3 Result
========

================================  ===========  ===========  ====================
Figure (slow corner)              run-3        lanes        lanes and contexts
================================  ===========  ===========  ====================
Lane registers, x                 1,558-1,777  2,138-2,409  n/a
Placed WNS, ideal clocks          +0.330 (a)   -0.592       -4.517
Placed TNS                        0            -0.886       -560.055
WNS after the tree and repair     +0.984       +0.065       not run
Walk-loop data path after tree    12.18 ns     12.65 ns     not run
================================  ===========  ===========  ====================

(a) place-2, the same placement as run-3.

4 Decision
==========

Neither fence is kept. Fenced with the lanes, the walk loop's data path grew
by 0.47 ns at the clock tree, since the lanes moved away from the contexts and
the issue window that feed them; fencing the contexts as well pulled them
away from the tracker and the verdict unit, which read every context, and
placed timing fell to -4.5 ns. Run-4 keeps run-3's placement and takes the
walk loop's clock loss instead: the SRAM clock pins get taps of their own
(0.8 ns of the 1.161 ns miss came from the macros' early clock).
