.. ===========================================================================
.. power-run-9.rst: power of release 1.0 by cell group
.. ===========================================================================

==========================================
power-run-9: power of release 1.0 by group
==========================================

1 What was run
==============

``make power-groups`` (tests/power/power_groups.tcl, commit 49f63a3) on the
sign-off output and final database of run-9, the clean-checkout run of
release 1.0 (commit a1cddc0). The figures are the sign-off tool's
per-instance power at tt on the workload run, split by the cell's role in
the final database. Nothing was rebuilt.

2 Groups
========

The groups add up to sign-off's power_mw, 88.161 mW. Clock-tree loads are
the tree builder's dummy loads, whose input is on a clock net and whose
output drives nothing.

.. code-block:: text

   group                                    cells   internal  switching    leakage   total_mw
   clock-net drivers                          742     6.5138     5.5704     0.0000    12.0842
   clock-tree loads, output open              485     1.7037     0.0000     0.0000     1.7037
   clock gates                                 26     0.0545     0.0008     0.0000     0.0552
   flip-flops behind a gate                  1614     0.1183     0.0069     0.0000     0.1252
   flip-flops, free                          2606     7.7972     0.0953     0.0000     7.8925
   SRAMs, Liberty                               8    23.0206     0.0448     0.0761    23.1415
   SRAMs, specification                         8          -          -          -    40.0000
   data buffers, inverters, delay cells      8188     0.7793     1.9252     0.0000     2.7046
     of which clkbuf on data nets             717     0.0536     0.1302     0.0000     0.1838
   other logic                              14222     0.1948     0.2590     0.0000     0.4538
   sum of groups                                                                      88.1610
   sign-off power_mw                                                                  88.1610

   flip-flops behind a gate: 1614 of 4220 (0.382)

3 Where it goes
===============

* Every clock-net leaf is a clkbuf_16. The 704 clkbuf_16 take 11.74 mW, of
  which 6.27 mW is their own internal power, and levels 9 to 13 of the clk
  tree, where the leaves are, take 10.2 mW of its 11.4 mW.
* The dummy loads take 1.70 mW, 1.02 mW of it in 82 bufinv_16.
* The free flip-flops take 7.89 mW, almost all of it internal power at the
  clock pin, and the gated ones 0.13 mW.
* Each SRAM's Liberty part is 2.88 mW: 9.59 pJ for each edge on clk0 and on
  clk1 alike, selected or not. Port 1 is never selected (csb1 held high by a
  tie cell), so clk1 costs 1.44 mW a macro for nothing.

SRAM port 0 selects, as the share of the workload run with csb0 low: rule
bank 0 0.274, rule bank 1 0.209, session bank 0 0.090, session bank 1
0.092; web0 is low 0.016 of the run on the rule macros and 0.053 on the
session macros.

4 Not read
==========

The activity file gives one duty a pin, so the share of cycles with a write
(csb0 and web0 low together) is bounded, not measured.
