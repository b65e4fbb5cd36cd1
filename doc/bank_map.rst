.. ===========================================================================
.. bank_map.rst: SRAM bank map of dpi_classifier
.. ===========================================================================

=============================
dpi_classifier: Bank Map
=============================

1 Tables and banks
==================

The block holds two tables of 512 entries of 64 bits, the rule table and the
session table, in eight sky130_sram_1kbyte_1rw1r_32x256_8 macros. Entry bit 8
selects the bank and bits 7:0 give the macro word. Each bank is a low-word
macro (entry bits 31:0) and a high-word macro (bits 63:32), written together
when both halves change. On AHB, entry i of a table is the word pair at
base + 8i (low) and base + 8i + 4 (high), as the interface specification,
section 6.1, gives.

The map of entries, words and AHB addresses to the instances is below.

============  =======  ====  ==========  ==========  =============================  =============================
Instance      Table    Bank  Entries     Entry bits  AHB words of the bank          Read by
============  =======  ====  ==========  ==========  =============================  =============================
u_rule_b0_lo  rule     0     0 to 255    31:0        0x0000 + 8i, 0x0000 to 0x07F8  rule_walker lanes, table_port
u_rule_b0_hi  rule     0     0 to 255    63:32       0x0004 + 8i, 0x0004 to 0x07FC  rule_walker lanes, table_port
u_rule_b1_lo  rule     1     256 to 511  31:0        0x0000 + 8i, 0x0800 to 0x0FF8  rule_walker lanes, table_port
u_rule_b1_hi  rule     1     256 to 511  63:32       0x0004 + 8i, 0x0804 to 0x0FFC  rule_walker lanes, table_port
u_sess_b0_lo  session  0     0 to 255    31:0        0x1000 + 8i, 0x1000 to 0x17F8  session_tracker, table_port
u_sess_b0_hi  session  0     0 to 255    63:32       0x1004 + 8i, 0x1004 to 0x17FC  session_tracker, table_port
u_sess_b1_lo  session  1     256 to 511  31:0        0x1000 + 8i, 0x1800 to 0x1FF8  session_tracker, table_port
u_sess_b1_hi  session  1     256 to 511  63:32       0x1004 + 8i, 0x1804 to 0x1FFC  session_tracker, table_port
============  =======  ====  ==========  ==========  =============================  =============================

The AHB range of each bank is summarized below.

=======  =========================  ===========================
Table    Bank 0 (entries 0 to 255)  Bank 1 (entries 256 to 511)
=======  =========================  ===========================
rule     0x0000 to 0x07FF           0x0800 to 0x0FFF
session  0x1000 to 0x17FF           0x1800 to 0x1FFF
=======  =========================  ===========================

The roots of the 64 device trees are entries 0 to 63, all in rule bank 0.
Children can be in either bank. table_port is the core side of AHB access,
and it takes only cycles that the lanes or the tracker leave free.

2 Placement
===========

The macros sit in two rows flush with the north and south core edges, with
their port 0 pins facing the channel between the rows. The placement in the
frozen floorplan is below, in die coordinates.

============  =====  ===========  ====================  ==================
Instance      Row    Orientation  x (um)                y (um)
============  =====  ===========  ====================  ==================
u_sess_b0_lo  north  R0           700.12 to 1,179.90    638.82 to 1,036.32
u_sess_b0_hi  north  R0           1,239.70 to 1,719.48  638.82 to 1,036.32
u_sess_b1_lo  south  MX           700.12 to 1,179.90    10.88 to 408.38
u_sess_b1_hi  south  MX           1,239.70 to 1,719.48  10.88 to 408.38
u_rule_b0_lo  north  R0           2,139.92 to 2,619.70  638.82 to 1,036.32
u_rule_b0_hi  north  R0           2,679.96 to 3,159.74  638.82 to 1,036.32
u_rule_b1_lo  south  MX           2,139.92 to 2,619.70  10.88 to 408.38
u_rule_b1_hi  south  MX           2,679.96 to 3,159.74  10.88 to 408.38
============  =====  ===========  ====================  ==================

Each macro is 479.78 by 397.5 um, and the two macros of a row within a cluster
are 60 um apart. session_tracker lies in the channel between the session
macros, and the rule_walker lanes in the channel between the rule macros.
Only port 0 is connected, port 1 is tied inactive, and wmask0 is tied high.
The names in the tables are the bank instances of the RTL, and each macro is
the instance u_macro inside its bank instance.
