.. ===========================================================================
.. bank_map.rst: SRAM bank map of dpi_classifier
.. ===========================================================================

=============================
dpi_classifier: Bank Map
=============================

1 Tables and banks
==================

The block holds two tables of 512 entries of 64 bits, the rule table and the
session table, in eight sky130_sram_1kbyte_1rw1r_32x256_8 macros. On AHB,
ahb_haddr[12] selects the table (0 rule, 1 session), ahb_haddr[11:3] gives
the entry and ahb_haddr[2] the word half, so entry i lies at base + 8i (bits
31:0) and base + 8i + 4 (bits 63:32). Entry bit 8 (ahb_haddr[11]) selects the
bank and entry bits 7:0 (ahb_haddr[10:3]) are the macro address. Each bank is
a low-word macro and a high-word macro that share the address, and a write
enables only the halves that it changes.

The map of AHB addresses to the macro instances is below.

=====================================  =======  ====  ==========  ====  =====  ================
Macro instance                         Table    Bank  Entries     Half  Bits   AHB words
=====================================  =======  ====  ==========  ====  =====  ================
u_rule_table.u_rule_b0_lo.u_macro      rule     0     0 to 255    low   31:0   0x0000 to 0x07F8
u_rule_table.u_rule_b0_hi.u_macro      rule     0     0 to 255    high  63:32  0x0004 to 0x07FC
u_rule_table.u_rule_b1_lo.u_macro      rule     1     256 to 511  low   31:0   0x0800 to 0x0FF8
u_rule_table.u_rule_b1_hi.u_macro      rule     1     256 to 511  high  63:32  0x0804 to 0x0FFC
u_session_table.u_sess_b0_lo.u_macro   session  0     0 to 255    low   31:0   0x1000 to 0x17F8
u_session_table.u_sess_b0_hi.u_macro   session  0     0 to 255    high  63:32  0x1004 to 0x17FC
u_session_table.u_sess_b1_lo.u_macro   session  1     256 to 511  low   31:0   0x1800 to 0x1FF8
u_session_table.u_sess_b1_hi.u_macro   session  1     256 to 511  high  63:32  0x1804 to 0x1FFC
=====================================  =======  ====  ==========  ====  =====  ================

The words of each macro step by 8 bytes. As an example, session entry 300 is
bank 1, macro address 44 (0x2C), with its low word at 0x1960 in
u_session_table.u_sess_b1_lo.u_macro and its high word at 0x1964 in
u_session_table.u_sess_b1_hi.u_macro.

The roots of the 64 device trees are entries 0 to 63, all in rule bank 0, and
children can be in either bank. The rule macros are read by the rule_walker
lanes, and the session macros by session_tracker. An AHB read returns the
entry from the capture register of that unit. table_port takes a bank for
AHB in a cycle that the lanes or the tracker leave free, and after 4 cycles
without one it claims a walk boundary or makes the tracker's next read wait.

2 Placement
===========

The macros sit in two rows flush with the north and south core edges, with
their port 0 pins facing the channel between the rows. Their placement in
the run-5 database is below, in die coordinates.

============  =====  ===========  ====================  ==================
Bank          Row    Orientation  x (um)                y (um)
============  =====  ===========  ====================  ==================
u_sess_b0_lo  north  R0 (DEF N)   700.12 to 1,179.90    638.82 to 1,036.32
u_sess_b0_hi  north  R0 (DEF N)   1,239.70 to 1,719.48  638.82 to 1,036.32
u_sess_b1_lo  south  MX (DEF FS)  700.12 to 1,179.90    10.88 to 408.38
u_sess_b1_hi  south  MX (DEF FS)  1,239.70 to 1,719.48  10.88 to 408.38
u_rule_b0_lo  north  R0 (DEF N)   2,139.92 to 2,619.70  638.82 to 1,036.32
u_rule_b0_hi  north  R0 (DEF N)   2,679.96 to 3,159.74  638.82 to 1,036.32
u_rule_b1_lo  south  MX (DEF FS)  2,139.92 to 2,619.70  10.88 to 408.38
u_rule_b1_hi  south  MX (DEF FS)  2,679.96 to 3,159.74  10.88 to 408.38
============  =====  ===========  ====================  ==================

Each macro is 479.78 by 397.5 um, and the two macros of a row within a
cluster are 60 um apart. Only port 0 carries data. Port 1 is held inactive
with csb1 high and clk1 and addr1 low, and wmask0 is tied high.
