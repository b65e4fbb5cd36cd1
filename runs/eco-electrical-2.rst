.. ===========================================================================
.. eco-electrical-2.rst: wire per layer of the four nets over the slew limit
.. ===========================================================================

=========================================================
eco-electrical-2: the slew nets of run-22, layer by layer
=========================================================

1 What was run
==============

On run-22's own files (the change's final DEF and sign-off's extraction
at ss and tt of the same clone, runs/run-22.rst), for the four nets whose
loads the planner reported over and that sign-off's electrical check
found over the slew limit::

   python3 scripts/net_layers.py build/dpi_classifier_eco/6_final.def \
       build/signoff/dpi_classifier_eco/parasitics/ss_100C_1v60.spef \
       _01970_ _12988_ _12241_ _15933_

The script sums each net's routed segments by layer from the DEF and reads
its total capacitance (wire and coupling, no pin capacitance) from the
SPEF. It exits 1 for a net that is missing from either file, as it did
for a net name that the design does not hold.

2 Result
========

===========  ======  ======  ======  ======  ========  ========  =======  =======
Net          met1    met2    met3    met4    Total um  ss fF     fF/um    fF/um
                                                                 ss       tt
===========  ======  ======  ======  ======  ========  ========  =======  =======
_01970_      17.2    24.4    95.9    0.0     137.5     32.5      0.236    0.225
_12988_      34.1    39.3    50.8    16.3    140.6     32.9      0.234    0.213
_12241_      53.0    76.5    22.1    84.3    235.9     49.6      0.210    0.185
_15933_      45.5    33.6    131.6   13.6    224.2     54.3      0.242    0.228
===========  ======  ======  ======  ======  ========  ========  =======  =======

The two nets with most of their wire on met3 (_01970_ 70%, _15933_ 59%)
have the highest capacitance per um, not the lowest: in the AHB slave and
beside the session islands the upper layers are as full of neighbours as
met1 and met2.

3 Reading
=========

The o221ai_1 that drives _01970_ reaches 0.75 ns at 16.8 fF
(runs/eco-electrical-1.rst, section 1). With about 4 fF of pin load (the
spare o21ai_1 and the flop's D), its 137.5 um of wire would have to stay
under about 0.09 fF per um, less than half of any net here. A route moved
to met3 and met4 therefore does not mend the worst net, and was not run
as a fourth attempt. In run-22's slew report at ss (sign-off's timing of
func at ss_100C_1v60), _01970_ reaches 1.401 ns and the other three nets
0.824 (_12241_), 0.830 (_15933_) and 0.895 ns (_12988_), 10 to 19% over;
their wire was within 1.00 to 1.21 times the spanning tree's length in
the guided trial (runs/eco-electrical-1.rst, section 3).

Not run: a route with wider spacing for these nets, and any check of the
tt extraction against the tt slew figures.
