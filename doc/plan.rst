.. ===========================================================================
.. plan.rst: block specification of dpi_classifier
.. ===========================================================================

======================================
dpi_classifier: Block Specification
======================================

1 Design
========

dpi_classifier is the Modbus/TCP deep-field rule classifier of the OT firewall
chip. Each reassembled application data unit (ADU) arrives on a 128-bit
AXI4-Stream and is answered by one 32-bit verdict record. A request walks the
register-address tree of its device and is checked against the matched node,
and a response is matched against the outstanding request of its session. An
AHB-Lite slave on the fabric clock loads the rule trees and reads the tables
and counters. The ports and registers are given in the interface
specification.

The block is one hardened level on sky130hd at 75 MHz, with about 35,000
standard cells and eight sky130_sram_1kbyte_1rw1r_32x256_8 macros in a 3.5:1
strip. The 512x32 macro of the earlier design is withdrawn, so each table is
built from two 256-entry banks, with latencies and the AHB view unchanged.

2 Units and pipeline
====================

An ADU flows west to east through the units below. The SRAMs, clock gates and
synchronizers sit behind wrapper modules.

===============  ==============================================================================================================================
Unit             Function
===============  ==============================================================================================================================
adu_parser       Aligns the MBAP header and PDU, checks framing, reduces written values to their maximum, emits one descriptor at the last beat
issue_window     Eight-entry descriptor queue whose four oldest entries form the issue window, at most one issue per cycle
session_tracker  Reads the session entry at issue, matches responses, writes the entry back, forwards a pending write
rule_walker      WALKS walk contexts (set in section 3.3) and two walk lanes
value_checker    Checks class, range and written value against the matched node
verdict_unit     Assembles records, sends them in completion order through a two-entry skid buffer, counts outcomes
ahb_slave        AHB-Lite slave on hclk, register decode, word staging and read capture
table_port       Core side of table access, gives AHB the macro cycles left free by the lanes and the tracker
===============  ==============================================================================================================================

Latency is counted as in the interface specification, section 5.4, from the
edge that accepts the last beat. Each stage below is a register loaded at the
edge shown, for a request of depth six without contention. With the queue
empty, a descriptor passes from the parser output register straight to the
issue register.

=========================================================  ======  ====
Stage                                                      Cycles  Edge
=========================================================  ======  ====
Parser output register                                     1       1
Queue write and issue register                             1       2
Root address at the rule macros, session read in parallel  1       3
Six tree steps of two cycles                               12      15
Value check, record assembly and session write-back        1       16
Output register, verdict_valid rises                       1       17
Record accepted with verdict_ready high                    1       18
=========================================================  ======  ====

A request of depth d therefore takes L(d) = 6 + 2d cycles, and L(6) = 18 is
one cycle inside the 19-cycle limit. Neither the tree step nor the session
loop can take an added stage, so that cycle is the only margin of the verdict
path. A response, a malformed ADU and an unsupported ADU do not walk, and
each is classified in 8 cycles.

3 Tree walk
===========

3.1 Tree step
-------------

A walk starts at node d for device d and reads at most six nodes. Each step
takes exactly two cycles. In the first, the addressed bank reads the node and
the lane captures both words in its node register. In the second, the lane
selects the bank by node bit 8, compares the start address with the interval
and drives the child address onto the macro address pins, where the macro's
own input register captures it. This second cycle is the critical path of the
rule cluster.

3.2 Lanes and throughput
------------------------

The two lanes own the even and odd cycles of port 0 of the rule macros, so the
table delivers one node per cycle. A walk keeps its lane until it ends, and
the next walk on that lane reads its root in the lane's following cycle. A
worst-case walk reads six nodes, so each lane ends a walk every 12 cycles and
the block classifies one ADU every 6 cycles, 12.5 M/s at 75 MHz.

A minimum Ethernet frame occupies 84 bytes on the line (64 bytes of frame, 8
of preamble and 12 of inter-frame gap), or 672 bits. One 1 GbE port therefore
carries 10^9 / 672 = 1.488 M frames/s, and eight ports carry 11.9 M/s, which
leaves the block a margin of 5%. This is an upper bound of the load, since a
12-byte ADU does not fit in a minimum frame. The rate holds only if a lane
passes to its next walk without an idle cycle, with a descriptor and a free
context ready when it frees.

3.3 Walk contexts
-----------------

WALKS, the number of walk contexts, lies between 4 and 12. Four contexts cover
a walk in progress and a waiting descriptor on each lane, so the rate holds
across the range. The contexts move the cell count most, so the first
synthesis set WALKS to bring the block nearest 35,000 cells. A context holds
47 bits, far less than the estimate assumed, and the block came out well
below the estimate at every WALKS, as the table below gives for the first
synthesis at the typical corner. WALKS is therefore 12, the top of its range.

=====  ============
WALKS  Cells
=====  ============
4      10,670
8      12,879
12     15,028
=====  ============

The flow's synthesis of the whole block at WALKS 12, with its adder and ABC
settings, gives 19,220 cells, of which 3,708 are flip-flops. With the
session forward of section 4.2 (a low word per context and the forwarded
entry beside the read) it gives 21,697 cells, of which 4,218 are
flip-flops.

4 Issue window and session order
================================

4.1 Look-through bypass by session
----------------------------------

The issue window applies the look-through bypass policy of "Analysis and
design of Banyan and crossbar switches with bypass queues" (section 1) with
sessions in place of output ports. A descriptor whose session is in flight is
blocked, every younger descriptor of that session is passed over, and
descriptors of other sessions issue past it. When a context is free, the
window issues the oldest of its four entries whose session matches no older
entry, no in-flight session and not the descriptor in the issue register.

A session is in flight while one of its contexts has the write-pending flag
set. The flag is set at issue and cleared at the edge that loads the
context's entry into the write-back register, and the window already sees it
clear in that cycle (section 4.2), so the window compares against write-back
state and not against context occupancy.
It makes 4 x (WALKS + 1) comparisons of 9-bit sessions each cycle, 52 for
WALKS of 12, and six among its own entries.

4.2 Session read, write-back and forwarding
-------------------------------------------

The tracker reads the session entry when the descriptor issues and writes it
back once, when the outcome is known, following the update table of the
interface specification, section 4.2. A request's entry is written from the
value check's result in the record-assembly cycle, so a dropped request is
never recorded as outstanding. A response's entry is written after its match.

The outcome enters the completion order at the edge that ends the walk's
last step, or a response's match. The write-back register takes the head of
that order at the next edge, the edge that loads the verdict output register
when nothing waits, and drives the macro write at the edge after. The window
sees the context's write-pending flag clear in the cycle that loads the
write-back register, so the next descriptor of the session enters the issue
register at that edge and issues in the following cycle, the cycle of the
write-back, while the write is in the write-back register. Its read is
forwarded: the tracker compares the issuing session with the write-back
register's session at issue, registers the result beside the read, and two
cycles later selects the write-back register's entry in place of the macro
capture, after the bank select (entry = forward ? forwarded entry :
bank-selected capture). The forward adds a 2:1 multiplexer to the session loop
and no stage.

Port 0 of a macro is single-port and the write-back takes it, so a
forwarded read takes no macro cycle and enables no macro. It therefore also
issues while an AHB access holds the write back, and the write goes first
before any read of another session in the same bank, which waits one cycle
behind it. The forwarded entry is the whole merged entry: the tracker keeps
each context's old low word beside its old counts, the write-back register
takes the update of the interface specification, section 4.2, merged into
the other word, and the write-back writes both words. The register thus
holds exactly what the macros hold after its write, whatever an AHB write
did to the entry before, and the later of an AHB write and a write-back
stays (interface specification, section 6.5). The per-context capture of the
counts and the low word takes the forwarded entry, so the next write-back of
the session counts from it.

The session loop, from a session read to the next read of that session,
therefore takes the cycles below, one fewer than when the next descriptor
waited for the write to reach the macro. Its figure is
session_turnaround_cycles, the issue-to-issue gap of two back-to-back ADUs
of one session.

========================================  ======================  ===========
ADU before the next one                   Cycles, read to read    Before
========================================  ======================  ===========
Request of walk depth d                   2d + 2                  2d + 3
Response, malformed or unsupported ADU    4                       5
========================================  ======================  ===========

The walk takes 2d of those cycles for a request, the response match two,
and the completion order and the write-back register one each. With
verdict_ready high, AHB idle, no other traffic and two ADUs of equal kind
and depth sent back to back (single-beat ADUs, accepted in consecutive
cycles), the later ADU waits in the window and its walk and record follow
the earlier one's at the same pace, so the gap between the edges that accept
their records equals session_turnaround_cycles. For two passing requests of
one session to one device, session_turnaround_cycles is 4 with a depth-1
tree (the root matches) and 14 with a depth-6 tree; two responses give 4.

4.3 Verdict order
-----------------

A context holds its ADU until the record is accepted, so two ADUs of one
session can wait in two contexts while verdict_ready is low. verdict_unit
sends records in the order of assembly, through a FIFO of context numbers
WALKS entries deep. A later ADU of a session is assembled at least three
cycles after the earlier one, so the order of the interface specification,
section 5.3, holds.

5 Memories
==========

5.1 Instances
-------------

Each table holds 512 entries of 64 bits in four macros. Entry bit 8 selects
the bank and bits 7:0 address it, and each bank is a low-word and a high-word
macro, as listed below.

============  =======  ====  ==========  =====
Instance      Table    Bank  Entries     Bits
============  =======  ====  ==========  =====
u_rule_b0_lo  rule     0     0 to 255    31:0
u_rule_b0_hi  rule     0     0 to 255    63:32
u_rule_b1_lo  rule     1     256 to 511  31:0
u_rule_b1_hi  rule     1     256 to 511  63:32
u_sess_b0_lo  session  0     0 to 255    31:0
u_sess_b0_hi  session  0     0 to 255    63:32
u_sess_b1_lo  session  1     256 to 511  31:0
u_sess_b1_hi  session  1     256 to 511  63:32
============  =======  ====  ==========  =====

Only port 0 (read and write) is used. Its pins lie on the bottom edge and the
lower part of the left edge (addr0[7:1], csb0, web0), so they face the channel
in both rows. Port 1 has pins on the top and right edges, with its read data
on the top edge against the core boundary, so it is tied off (csb1 high, clk1
and addr1 low, dout1 open). clk1 is held low rather than clocked, because
the macro's Liberty charges 9.59 pJ for every clock edge whether or not the
port is selected, 1.44 mW a macro at 75 MHz. wmask0 is tied high, because
every macro write is a whole word. The registers that drive macro pins take
no asynchronous reset, and the synchronized core reset forces their chip
selects inactive, so a macro input changes only at a clock edge and a reset
cannot corrupt a table.

The port 0 clocks are not gated. In the workload run csb0 is low 27.4% of
the time on rule bank 0, 20.9% on rule bank 1 and 9.0 to 9.2% on the
session banks (run-9, make power-groups), so a gate in front of each
macro's clock buffer could save up to about 4.4 mW on the rule macros and
5.2 mW on the session macros at tt. The rule macros' chip select is formed
in the second cycle of a tree step, on the half of the walk loop that had
0.05 ns of setup slack in run-5 and is helped by the macros' late clock
(section 7.5), so a gate's enable there would take that time back. The
session loop has more than 2 ns on both halves, so its macros could be
gated, but the gate and its buffer would move the session macros' clock
from the register taps that section 7.5 matches them to. Neither is done,
and the session macros are the largest saving left.

5.2 AHB access to the tables
----------------------------

Each lane read enables only the bank that node bit 8 selects. A pending AHB
rule-table access takes the other bank in any cycle, and after 4 cycles
without one it takes the root slot at the next walk boundary of either lane.
Walk boundaries on a lane are at most 12 cycles apart, so the access waits at
most 16 core cycles and delays at most one walk by one lane slot of two
cycles. A full lane period of patience would let the wait reach 12 + 11
cycles, which broke the bound of the interface specification in a one-bank
tree load, so the access claims a boundary after 4. The tracker uses at most
two session operations in six cycles, and after 4 cycles without a free cycle
its next read waits one cycle for AHB.

The bound of one table access follows from its parts, listed below with
synchronizers of up to three cycles of the receiving clock.

=================================  ======  ========
Part                               Cycles  Time
=================================  ======  ========
Address phase to request register  1 hclk  20 ns
Request synchronizer               3 clk   40 ns
Wait for a macro cycle             16 clk  213.3 ns
Macro operation and read capture   2 clk   26.7 ns
Acknowledge synchronizer           3 hclk  60 ns
ahb_hreadyout register             1 hclk  20 ns
Total                                      380.0 ns
=================================  ======  ========

The total is 19.0 hclk cycles against the 20 of the interface specification,
section 6.3. An access that first writes a staged low word makes two such
crossings, 38.0 hclk cycles against 40. Staging and read capture follow
section 6.4 of that specification.

6 Clocks, resets and modes
==========================

The core clock clk runs at 75 MHz and the fabric clock hclk at 50 MHz,
asynchronous to it, and only ahb_slave is on hclk. Both clocks run at 20 MHz
in scan shift. Every crossing passes through the request and acknowledge
handshake between ahb_slave and table_port, whose data is held stable and not
synchronized, or through a two-stage synchronizer.

The modes are functional (scan_en and test_mode at 0) and scan shift (both
at 1). Full scan is used, with seven chains on clk and one on hclk, so no
chain crosses a domain. Chains 0 to 6 run from the west edge to the east
edge, and chain 7 stays in the West region. Clock gates are
sky130_fd_sc_hd__sdlclkp cells with their test enable driven by scan_en.

Every register group that holds its value in most cycles is placed behind a
clock gate. The gate's clock pin sits higher in the tree than its flops and
sees the edge about 1 to 2 ns earlier at the slow corner, so each enable is
taken from registers through a few gates at most. Where the exact load
condition is deep, as in the issue window and the completion queue, the gate
opens on a wider condition and the registers keep their own load condition
behind it. The window's session compare and the rule compare are kept off
every enable for this reason. verdict_data loads in every cycle without
backpressure and the capture registers of the tables load in every cycle, so
they stay on the free clock.

The gated groups are listed below with their flops in the synthesized
netlist and the fraction of clk (or hclk) cycles in which the gate is open in
the workload run of the testbench. With them, 3,021 of the 4,220 flops of
the synthesized netlist are behind one of 46 clock gates (1,614 behind 26 in
release 1.0).

===============  ===========================  =====  =====  ==============================================  ============
Unit             Registers                    Flops  Gates  Gate opens on                                   Open
===============  ===========================  =====  =====  ==============================================  ============
adu_parser       Beat register                162    1      accepted beat                                   7.5%
adu_parser       Header register              120    1      first beat in the beat register                 7.5%
issue_window     Queue entries                792    1      descriptor_valid or an issue without hazards    15.0%
issue_window     Issue register               102    1      an issue without hazards                        7.5%
rule_walker      Walk contexts                47     12     allocation of the context                       0 to 1.6%
session_tracker  Session entries              64     12     check of the context                            0 to 1.6%
verdict_unit     Completion entries           20     12     compare or check at the entry's write position  0.6 to 6.9%
verdict_unit     Skid register                32     1      verdict_valid, record waiting, skid empty       3.8%
verdict_unit     Outcome counters             32     3      accepted outcome of its kind or clear           0 to 7.5%
ahb_bridge       Access registers             81     1      capture of a request                            3.2%
ahb_bridge       Read data                    64     1      access_done of an owed access                   3.2%
===============  ===========================  =====  =====  ==============================================  ============

Flops are counted for each gate where a unit has several. The walk lanes'
registers stay on the free clock. Their ring registers load in every cycle
of a walk, 45% of the workload run, and the next-walk register in 7.5% of
it, but behind their gates all three groups were clocked 0.4 ns after every
other branch at the slow corner on the clock stage's estimate, and
matching the other gates to them would have put the mean insertion delay at
that corner past the target of section 7.5. The AHB slave's transfer,
stage and capture registers (155 flops on hclk, open 0 to 4.8% of the run)
also stay free: behind gates they raised the mean hclk insertion delay at
the slow corner to 2.55 ns on that estimate, against the target of 2.60 ns
for the routed tree, for a saving of about 0.3 mW (run-9's power of a free
flop, scaled to 50 MHz).

In functional mode the scan ports carry no data. Each scan_in reaches only
the scan-data input (SCD) of the first flop of its chain, through its port
buffer and any hold buffers, and with scan_en at 0 the flop's multiplexer
does not select it. Each scan_out is driven by the last flop of its chain,
whose value nothing outside the block reads in that mode. Both are
therefore false paths in functional mode and are timed against their 10 ns
budget in shift mode only. A netlist query in ``make signoff`` and in CI
(make scan-input-check) shows on the placed and the final database that
every scan_in reaches SCD pins alone. Release 1.1 timed scan_in against clk
in functional mode, and its worst setup path there (+0.111 ns at ss) ran
from scan_in[5] to the SCD pin of u_adu_parser.beat_byte[97]. The flow
keeps the scan inputs' hold paths in its own view of the functional mode,
so that its hold repair still covers the shift paths from scan_in.

rst_n is asserted asynchronously and released through a two-stage
synchronizer on clk, which test_mode bypasses. hresetn is released by the
fabric synchronously to hclk, so ahb_slave uses it directly, with recovery
and removal timed against its 11 ns input budget, because a synchronizer
would lose the first transfer after release. The copy of hresetn that reaches the core side of the
handshake is synchronized on clk.

The handshake data registers take no reset. An access that has crossed to the
core when hresetn falls completes there with its own address and data, and
its acknowledge is suppressed on the hclk side. The minimum reset length of
100 ns covers 7 clk and 5 hclk cycles, enough to clear both synchronizers and
the handshake before the slave leaves reset. The interface specification,
section 7, gives what each reset does.

7 Floorplan
===========

7.1 Outline
-----------

Utilization is counted as the flow counts it, standard cells and macros over
the core area, and starts at 46%. The first floorplan used the estimate of
0.40 mm2 of cells, which gave a core of about 3,830 by 1,095 um. The outline
was then fixed from the synthesized and scan-replaced cell area at RTL
freeze, as derived below.

===========================================  ==============
Quantity                                     Value
===========================================  ==============
Macro area, 8 x 479.78 x 397.5 um            1.526 mm2
Standard cells after scan replacement        0.174 mm2
Core area, 1.700 mm2 / 0.46                  3.696 mm2
Core height, on the 2.72 um row grid         1,025.44 um
Core width, 3.696 mm2 / 1,025.44 um          3,603.64 um
Die, with 10.12 and 10.88 um core margins    3,624 x 1,047.2 um
Aspect ratio of the core                     3.51
===========================================  ==============

The height is the row count that puts the top edge of both macro rows 1.28
and 1.32 um above a 6.9 um grid line, a position at which the macro pins
route. The floorplan then measures 46.0% utilization.

7.2 Regions and macro rows
--------------------------

The macros sit in two rows flush with the north and south core edges, north
macros R0 and south macros MX, with their pin edges facing a channel along
the middle. The regions are listed below from west to east.

===============  =================  ======================================================================
Region           x (approximate)    Contents
===============  =================  ======================================================================
West             0 to 700 um        Stream pins, adu_parser, issue_window, ahb_slave and its synchronizers
Session cluster  700 to 1,720 um    Session macros, session_tracker in the channel
Context column   1,720 to 2,140 um  Walk contexts and value_checker, full height
Rule cluster     2,140 to 3,160 um  Rule macros, rule_walker lanes in the channel
East             3,160 to 3,624 um  verdict_unit, counters, verdict pins
===============  =================  ======================================================================

Bank 0 of each table is on the north row and bank 1 on the south row, with the
low-word macro west of the high-word macro. Each bank select joins a north
and a south macro across the channel, and each loop stays in its own cluster.
The fit is checked as follows.

* Height: the two rows take 2 x 397.5 = 795 um of the 1,025.44 um core
  height, and leave a channel of about 230 um.
* Width: two macros and a 60 um gap take 2 x 479.78 + 60 = 1,019.6 um of each
  cluster's 1,020 um.

Halos keep general logic out of the macro gaps, except for the driver column
of section 7.7, and soft blockages keep the channel mouths clear.

The regions fix the macros, the pins, the clock taps and the power grid. The
logic itself is placed by timing, with no fence, and does not follow the
table above. The placement of run-9 is given below, as the x range (10th to
90th percentile) of each unit's registers (make region-report).

================  =========  ================  ===============  ===============
Registers         Count      x (um)            Median region    Plan's region
================  =========  ================  ===============  ===============
adu_parser        398        12 to 287         West             West
issue_window      899        164 to 659        West             West
Walk contexts     648        529 to 870        West             Context column
session_tracker   1,186      949 to 1,587      Session cluster  Session cluster
AHB side          391        1,096 to 1,570    Session cluster  West
Walk lanes        262        1,684 to 2,058    Context column   Rule cluster
verdict_unit      367        1,227 to 2,084    Context column   East
Verdict outputs   66         2,099 to 2,408    Rule cluster     East
================  =========  ================  ===============  ===============

The logic fills the western half and the channel, and 90% of the standard
cells lie west of x = 1,924 um. The verdict output registers stand at x
2,055 to 2,434 um, about 1,200 um from the east pins, and their outputs
cross the rule cluster's channel inside the 6.0 ns output budget. The
contexts sit beside the issue window and the tracker, which read and write
them every cycle, and the AHB side beside the table port and the session
macros, whose words it carries.

Fences that held the walk lanes in the rule channel and the contexts in the
context column were tried on run-3's floorplan (runs/trial-fence.rst). The
lane fence lengthened the walk loop's data path by 0.47 ns after the clock
tree, because the lanes moved away from the contexts and the issue window
that feed them, and with the context fence as well placed setup fell to
-4.5 ns at ss. Neither was kept.

7.3 Pins
--------

The pins are placed by edge as below. The north session macros start at
x = 700 um and block met1 to met4 up to the core edge, so the AHB group lies
below x = 680 um, inside the west third of the north edge.

=====  ==============  ===================================================================  ====
Edge   Range           Ports                                                                Pins
=====  ==============  ===================================================================  ====
West   full height     clk, rst_n, s_axis_*, scan_en, test_mode, scan_in[7:0], scan_out[7]  176
North  x below 680 um  hclk, hresetn, ahb_*, irq                                            91
East   full height     verdict_*, scan_out[6:0]                                             41
South  none            none                                                                 0
=====  ==============  ===================================================================  ====

The north pins fit 680 um at a pitch of about 7 um, and the west pins fit
1,025 um at about 6 um. Signals route on met1 to met4.

Every signal port has a buf_4 beside its pin, which placement inserts for
the inputs and the outputs alike. It is the cell that the constraints take
for the neighbours' drivers, so each side of the boundary sees the same
edge, and it drives the 20 fF output budget and a routed stub well inside
the slew limit at the slow corner. Left to choose, the placement tool took
clkdlybuf4s15_1 delay cells for 162 inputs and 77 outputs in release 1.1,
which put a delay cell in every port path. Hold at the inputs is left to
the hold repair, which adds delay only where a path needs it. Later repair
may resize a port buffer.

7.4 Power grid
--------------

The grid has met1 followpin rails, met4 stripes in VDD and VSS pairs, and
met5 straps along the strip. The met5 straps are the block's supply pins and
run to the west and east die edges. Met5 is the top layer and the block's
neighbors lie to the north and south, so the chip's grid reaches the straps
at those two edges. Every strap crosses the macros under it and drops onto
their met4 supply rings (vccd1, vssd1).

The specification limits the static drop to 3% per rail, with 5 mW per SRAM.
The chip's grid in front of the met5 pins and the block's own grid drop in
series, so the 3% is split between them. The chip takes 2% and the block 1%,
because the chip's grid brings this block's current and that of its
neighbors from the pads over several millimetres of the same met4 and met5
stack, while the block's current travels at most half the strip, 1.8 mm.
Metal and via resistances are those of the kit's technology LEF, at its
maximum for ss, nominal for tt and minimum for ff. The budget per corner is
given below.

======================  =======  ==========  ========  =========  ==========
Corner                  Supply   Resistance  3% total  Chip, 2%   Block, 1%
======================  =======  ==========  ========  =========  ==========
ss, 100 C               1.60 V   maximum     48.0 mV   32.0 mV    16.0 mV
tt, 25 C                1.80 V   nominal     54.0 mV   36.0 mV    18.0 mV
ff, -40 C               1.95 V   minimum     58.5 mV   39.0 mV    19.5 mV
======================  =======  ==========  ========  =========  ==========

The block's 1% is shared out as 0.50% for transport along the met5 straps,
0.30% for the local path from a strap through met4, the via stacks and the
met1 rails to a cell, and 0.20% held back for changes of placement.

7.4.1 Current
~~~~~~~~~~~~~

The block current was taken from report_power at each corner on the placed
database, with the tool's default activity, and 5 mW for each SRAM. This estimate lies
13% above run-5's sign-off power at tt (86.7 mW, commit 6b7c0f1, in which
each SRAM counts its Liberty power plus 5 mW), so it covers the measured
workload. The grid is sized on it, as listed below.

==========================  ========  ========  =========
Load                        ss        tt        ff
==========================  ========  ========  =========
Cells, report_power         46.1 mW   57.7 mW   66.5 mW
Eight SRAMs at 5 mW         40.0 mW   40.0 mW   40.0 mW
Total                       86.1 mW   97.7 mW   106.5 mW
Current                     53.8 mA   54.3 mA   54.6 mA
==========================  ========  ========  =========

The logic lies mostly in the western half and in the channel, so the current
enters mainly at the west edge.

The power work after release 1.0 lowers the measured power at tt from
88.16 mW (run-9) to 69.38 mW (run-10) and 63.82 mW in release 1.1
(run-14), each with the eight SRAMs' 40 mW of the specification. That is
35.5 mA at 1.80 V against the 54.3 mA that the grid is sized on, so the
widths below are kept. Sign-off's static drop went from 0.220% (3.95 mV)
in run-9 to 0.215% (3.87 mV) in run-10 and 0.170% (3.06 mV) in run-14, on
the worst rail.

7.4.2 Met5 straps
~~~~~~~~~~~~~~~~~

Within a macro cluster only the eight straps of each net that cross the
channel reach the channel's cells, since the straps over the macros connect
to it only through the macros' rings. The channel current of a cluster
therefore flows along those straps from the open areas on either side, and
this transport sets the strap width. The drop scales inversely with the
width at a fixed pitch. The placed estimate at ss, fed at both die edges,
gives the widths below (3.20 um on the placement of commit 64149f6, 6.40 um
on that of commit 6cade4a).

============  ========  ===============  =============  ================
Strap width   Pitch     Fed at the ends  Fed over pins  Transport part
============  ========  ===============  =============  ================
3.20 um       27.20 um  1.07%            0.30%          0.77%
6.40 um       27.20 um  0.73%            0.29%          0.44%
============  ========  ===============  =============  ================

A transport part of 0.50% needs at least 3.20 x 0.77 / 0.50 = 4.9 um, and
the straps are 6.40 um wide at the platform's pitch of 27.20 um. The straps
are not used for signals, so the width costs no routing. Each met4 crossing
then holds four via4 cuts, against one on the platform grid.

7.4.3 Met1 rails and met4 pitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A met1 rail is 0.48 um wide, 0.30 ohm per um at the maximum resistance, and
is fed at each met4 stripe of its net. A rail span of length L that carries
a current I spread along it drops about I x R / 8 at its middle, where R is
the span's resistance, so the drop grows with the square of the stripe
pitch. The worst spans of the placement, with the drop computed from the
cells' own positions at ss, are listed below.

==================  ==========  ============  ==========  =========
Area                Span        Rail current  Rail drop   Share
==================  ==========  ============  ==========  =========
Open areas          114 um      102 uA        0.59 mV     0.04%
Channel             272 um      187 uA        2.34 mV     0.15%
==================  ==========  ============  ==========  =========

The channel holds the densest rows, at about 0.69 uA per um of rail, and at
that density a span can reach 320 um before the rail alone takes 0.20%. The
channel pairs are therefore placed at the inner ends of the two gaps in each
macro's channel edge that hold no pin (x 29.6 to 77.5 um and 334.3 to
413.4 um in the macro's frame), 272 um apart, and so leave the macros' met4
pins free. One more pair runs full height in each driver column, whose rows
no other stripe reaches. In the open areas the stripes are kept at about
110 um (114.08, 103.04 and 112.24 um in the west, context and east areas),
where the via stacks and not the rails set the pitch. A stack of five via,
four via2 and four via3 cuts has 7.0 ohm at the maximum resistance, and the
worst stack carries 0.34 mA at ss, so it drops 2.4 mV. With its rail that
is 0.19%, and the channel's worst path, 2.34 mV of rail and a stack that carries
about the span's own 0.19 mA, comes to 0.23%, both within the local 0.30%.

The pitches and widths are listed below.

================  ========  ============================================  ==========
Layer             Width     Pitch or position                             VDD to VSS
================  ========  ============================================  ==========
met1 rails        0.48 um   every row boundary                            one row
met4, open areas  1.60 um   pairs at 103.04 to 114.08 um                  2.76 um
met4, channel     1.60 um   two pairs per macro column, one per driver    2.76 um
met5 straps       6.40 um   27.20 um, offset 13.60 um, to the die edges   13.60 um
================  ========  ============================================  ==========

Each stripe centre lies midway between two met4 tracks, so a stripe blocks
two tracks, and a pair four.

7.4.4 Electromigration
~~~~~~~~~~~~~~~~~~~~~~

The limits are the DC current densities of the kit's technology LEF at a
junction temperature of 90 C. The worst currents of the placed estimate at
each corner are compared with them below.

==========================  ============  ===============  ==========================================
Element                     Limit         Worst, estimate  Place
==========================  ============  ===============  ==========================================
met1 rail, 0.48 um          2.8 mA/um     0.55 mA/um (ff)  stack at x = 412 um in the west area
met4 stripe or ring         6.8 mA/um     1.61 mA/um (ss)  east ring of u_rule_b1_hi and u_rule_b0_hi
met5 strap, 6.40 um         10.17 mA/um   0.48 mA/um (ff)  west die edge
Via stack, five via cuts    1.45 mA       0.44 mA (ff)     stack at x = 412 um in the west area
via4, four cuts             9.96 mA       2.67 mA (ff)     east ring of u_rule_b0_hi
==========================  ============  ===============  ==========================================

The via4 and ring figures are high because the solver attaches each macro's
whole current at one node of its ring, near the ring's middle, where in the
macro it spreads over the crossings of both rings. Even so, every figure is below a
third of its limit.

7.4.5 Channel tracks
~~~~~~~~~~~~~~~~~~~~

Between the macro rows, over the two cluster widths, the channel has 2,217
met4 tracks. The platform grid blocked 415 of them and this grid blocks 40,
so 375 tracks are given back to the walk and session loops.

7.4.6 Results
~~~~~~~~~~~~~

The placed estimate of the drop per rail is given below, fed at both ends of
every met5 strap. This grid is that of commit 6cade4a and the platform grid
that of commit 1188c31, each on its own placement, and both placements give
the cell power of section 7.4.1.

======  ====  =======================  =======================
Corner  Rail  Platform grid            This grid
======  ====  =======================  =======================
ss      VDD   19.8 mV, 1.24%           11.6 mV, 0.73%
ss      VSS   19.4 mV, 1.21%           11.8 mV, 0.74%
tt      VDD   16.3 mV, 0.91%           9.97 mV, 0.55%
tt      VSS   15.9 mV, 0.88%           9.90 mV, 0.55%
ff      VDD   12.5 mV, 0.64%           8.05 mV, 0.41%
ff      VSS   12.1 mV, 0.62%           7.93 mV, 0.41%
======  ====  =======================  =======================

The platform grid breaks the block's 1% at ss. This grid leaves 0.26% of it
at the worst rail, most of the reserve.

Fed over the whole met5 pins, as in run-5's sign-off (0.039%), the estimate
gives only the local part. The sign-off configuration feeds the straps at
both die edges, so that sign-off measures the block's own 1%.

7.5 Clock structure
-------------------

clk enters on the west edge in line with the channel and runs east along it
on a buffered trunk, with a repeater in each region that has clock sinks
(West, session cluster, context column, rule cluster). Each repeater feeds a
tap for each column of its region's SRAM clock pins (west and east). hclk
enters with the AHB group and clocks only the West region and the AHB side
of the table ports.

A region's registers are cut along the channel into bins of at most 550 um,
and each bin gets a tap at its mean x, fed from the trunk segment that
passes there: the West region and the session cluster get two register
taps each, the context column and the rule cluster one (trial on release
1.2's placement). The session channel's met3 runs at about 70% of its
tracks, and the router takes a long clock net there around the full part.
With one register tap for the whole session cluster, one of its tree nets,
of 583 um span, was routed over 2,105 um, and its far leaf saw 0.90 ns of
clock slew at ss and came 0.45 ns late, which the placement estimate had
not shown.

The clock gates get taps by group along the channel. The tree builder
moves each gate toward its registers, up to 365 um in run-19, so a gate is
placed in its group by the x centroid of its registers, and a group ends
where the next gate lies more than 150 um beyond it. Each group gets a tap
at its mean x, fed from the trunk segment that passes there, so that no
tap net runs along the channel to its gates. Up to release 1.2 each
region had one gate tap beside its repeater, and the session cluster's
gate tap at x 1,197 um fed the rule walker's context gates, which the tree
builder had moved to x 680 to 800 um. Routed, that net gave 0.601 ns of
slew at its loads at ss, and every branch below the tap came about 0.4 ns
late (run-17), which the placement estimate had not shown.

The tree builder builds the tree below each tap and each clock gate. Its
leaves are clkbuf_8 with up to 20 registers within 60 um, since a clkbuf_8
meets the typical corner's 150 ps into about 75 fF. Left to itself it put a
clkbuf_16 at every leaf for about six registers, and in release 1.0 those
704 leaves took 11.7 mW of the 12.1 mW that the clock nets drew at the
typical corner. Its dummy loads are left out (1.70 mW in release 1.0). As
built in release 1.1 (run-14), the clkbuf_8 leaves drive 169 of the 450
clock nets that reach registers; the other 281 are driven by the tree
builder's own clkbuf_16 level buffers below the clock gates and taps, with
a median of 8 registers each, and the clock-net drivers took 4.85 mW.
Since release 1.2 every such driver is resized to clkbuf_8 after the tree
is built and keeps clkbuf_16 only where a clkbuf_8 would give its
registers more than 0.17 ns of clock slew at the slow corner on the
placement estimate. In run-17, 170 were resized and 106 kept, and the
register clock nets were driven by 342 clkbuf_8 and 107 clkbuf_16.

Four steps follow the tree builder, on the placement estimate.

* Each tap returns beside its trunk repeater. The tree builder moves a tap
  to the root of its tree, up to 465 um from the trunk, and the trunk net
  then carries every tap's leg. In run-9 the West repeater's net had
  0.41 pF and 0.646 ns of slew at the slow corner once routed.
* A tree buffer that is the one load of another buffer is removed, and its
  driver takes its loads where they lie within 400 um. The tree builder
  starts each tree with such a root and separates registers from gates by
  another, and each costs about 0.25 ns at the slow corner.
* Registers that the tree builder hangs on a buffer that also drives the
  next tree level get a leaf buffer of their own, because they were up to
  0.46 ns early at the slow corner and shared a heavily loaded net on hclk
  (run-5). A group of them wider than 150 um is cut along its longer side
  until each part fits, since one leaf for three hclk registers up to
  560 um apart gave 0.347 ns of clock slew at ss once routed (run-24).
* A leaf whose registers see more than 0.17 ns of clock slew at the slow
  corner is split in two by position, with the second half on a sibling
  leaf. Routing raised the leaf slew by a factor of 1.22 over the estimate
  (run-5), and 0.17 ns at the slow corner is about 0.11 ns at the typical
  one for a clkbuf_8 leaf.

Every register clock pin is therefore the load of a leaf buffer. Once the
tree is built, no repair may use a clock buffer: in release 1.0, 149
clkbuf_16 and 128 clkbuf_8 drove data nets.

The SRAM taps get no tree. Each drives one clkbuf_16 a macro, in the channel
row below the middle of the macro's channel edge, and that buffer drives the
macro's clk0 alone, since clk1 is held low (section 5.1). Each tap serves
one column of two macros (north and south), so its net spans about 260 um
along the channel and 218 um across it. In release 1.1 one tap fed the
session cluster's four macros, and its net was routed over 2.4 mm. In run-6 the tree
builder hung all four clock pins of a macro row on one leaf of about 2 mm,
with clk1 on the far edge of each macro, and the session macros' clock pins
reached 0.74 to 1.03 ns of slew at the slow corner after routing.

The tree is then matched by delay stages (clkbuf_8) at the slow corner on
the placement estimate, in two steps. First, below each tap and below the
hclk root, the branches of one driver are matched to the latest branch (a
single branch far after its siblings excepted) by stages in front of the
early ones, the deepest drivers first, in up to four passes, until a pass
adds none.
This is the ECO stage's procedure (flow script clock_eco.tcl). The tree
builder builds each gate's tree alone, for 20 to 792 registers, and before
this step the gated branches spread over 1.38 ns at the slow corner.
Second, the taps are matched by stages in front of them. In run-5 the
estimate was within 0.05 ns of the routed latency at the West and session
taps and 0.12 to 0.18 ns short at the context and rule taps, because the
trunk segment east of the session cluster was routed partly on met1 and
met2.

The rule macros are clocked 0.40 ns after the latest register tap on
purpose. Their address, chip-select and write-enable pins end the half of
the walk loop that had 0.05 ns of setup slack at the slow corner, while the
half from dout0 to the rule capture registers had 2.69 ns (run-5). The
session macros are matched to the registers, since both halves of the
session loop had more than 2 ns.

Once routed, that match does not hold exactly. In run-7 the clk registers
spread 0.842 ns at the slow corner, the session cluster 0.30 ns after the
West region, because of the West repeater's load above, and the routed
database of run-9 came to the ECO stage with 0.972 ns. With the taps beside
their repeaters, run-10 came with 0.556 ns, and with the branches
matched in the clock stage as well, run-14 (release 1.1) came with 0.437 /
0.256 / 0.166 ns at ss / tt / ff, inside the targets below. The ECO stage therefore still
balances clk on extracted parasitics, in each of its rounds but the last:

* a load of a trunk net other than a tap or its delay stages, more than
  40 um from its repeater, is moved beside it. The taps stand on the trunk
  at their group's x by design, and in run-24 this step, which moved them
  as well, took the skew from 0.521 to 0.967 ns at ss;
* below each tap, the branches of one driver are matched to the latest
  branch (a single branch far after its siblings excepted) by clkbuf_8
  stages in front of the early ones, the deepest drivers first;
* the taps are matched to the latest register or clock-gate tap, with the
  rule macros' intended 0.40 ns kept, once the moved nets have been routed
  and extracted. An SRAM tap is raised when it is early but sets no
  target: on the gated design's routed database the session macros' tap
  net ran 2.4 mm for loads within 540 by 218 um and arrived 0.41 ns after
  the latest register tap, and matching every tap to it would have put 23
  stages in the first round and the registers' mean insertion at about
  the 4.00 ns bound (runs/trial-eco-12.rst). The session macros may
  therefore be clocked after the registers by that much; both halves of
  the session loop had more than 2 ns of setup slack in run-5.

An SRAM tap net over the slew limit is split in two by position like a
leaf, with a sibling of the tap beside it; the trunk repeaters and register
taps are not split, since they set whole regions' insertion.

A clock net that the ECO stage splits for slew gets its sibling driver
beside the original, and a clock gate that then drives both is sized up to
sdlclkp_4. The stage repeats until the skew at the slow corner is under
0.40 ns, with setup, hold and the electrical limits met, on its own
extraction.

The targets below hold for the routed, extracted layout. Skew is the spread
of register clock-pin latencies of one clock (clock gates and macros
excluded), insertion delay the mean latency from the clock port, and slew
the worst register clock pin. The slew target at the typical corner is the
specification's 150 ps, and the bounds at the other corners scale with the
cells' drive. The skew target at the slow corner keeps every port register
within the port budget's 0.5 ns of the mean. ``make signoff`` checks each
figure from the clock reports of the final database
(tests/clock/check_clock_targets.tcl). The figures of run-9 are given after
the table.

.. clock targets

=====  ==========  ===============================  =====  =====  =====
Clock  Figure      Meaning                          ss     tt     ff
=====  ==========  ===============================  =====  =====  =====
clk    skew        Register skew (ns)               0.45   0.28   0.20
clk    insertion   Mean insertion delay (ns)        4.00   2.30   1.60
clk    slew        Register clock-pin slew (ns)     0.25   0.15   0.12
hclk   skew        Register skew (ns)               0.35   0.22   0.16
hclk   insertion   Mean insertion delay (ns)        2.60   1.50   1.10
hclk   slew        Register clock-pin slew (ns)     0.25   0.15   0.12
=====  ==========  ===============================  =====  =====  =====

Measured in run-9 (clock reports of the final database, extracted, ss / tt
/ ff): clk skew 0.361 / 0.247 / 0.152 ns, mean insertion 3.755 / 2.110 /
1.398 ns, register slew 0.177 / 0.112 / 0.080 ns; hclk skew 0.290 / 0.172 /
0.112 ns, mean insertion 2.373 / 1.361 / 0.897 ns, register slew 0.116 /
0.074 / 0.054 ns. Every target is met. The ECO stage's own figure went from
0.972 ns on the routed database to 0.551 ns after its first round and
0.361 ns after its second.

Measured in run-14, release 1.1 (same reports): clk skew 0.265 / 0.163 /
0.112 ns, mean insertion 3.593 / 2.018 / 1.331 ns, register slew 0.181 /
0.114 / 0.084 ns; hclk skew 0.109 / 0.066 / 0.047 ns, mean insertion 2.115
/ 1.205 / 0.784 ns, register slew 0.150 / 0.092 / 0.068 ns. Every target
is met. The ECO stage's one round put 10 delay stages in (3 branch, 7 tap)
and split the session macros' tap net, and took its own figure from
0.437 to 0.265 ns. The macros' clock pins arrive at 3.446 to 4.042 ns at
ss.

Measured in run-18, release 1.2 (same reports): clk skew 0.422 / 0.266 /
0.162 ns, mean insertion 3.966 / 2.212 / 1.456 ns, register slew 0.199 /
0.122 / 0.086 ns; hclk skew 0.245 / 0.142 / 0.087 ns, mean insertion 2.015
/ 1.155 / 0.752 ns, register slew 0.155 / 0.097 / 0.069 ns. Every target
is met on the final database. The routed database came to the ECO stage
with clk skew 0.746 / 0.438 / 0.276 ns, outside the targets: the session
cluster's gate tap net, which feeds the rule walker's context gates in the
West region, was routed to 0.601 ns of slew at its loads at ss, and that
branch came about 0.4 ns late. The ECO stage put 4 branch and 27 tap
stages in over two rounds and split no clock net.

7.6 Spare cells
---------------

Spare cells let a later change of function be made in met1 to met4 and
their vias alone. Wells, diffusion, implants, poly, licon, li1, the place
and master of every cell, the fill and the pins stay as built, so only the
metal and via masks are cut again. The sign-off check of frozen layers
with ``keep = ["base_layers"]`` judges such a change against the database
of this release.

Every island holds the gate mix below and its own tie cell. Ten of them,
the full islands, also hold the flops, the clock gate and the rarer gates.
The mix follows the spare gates that change 1.2.1 used (section 7.6.1):
four inv_2, two nor2_1, two nand3_1, two buf_2, one each of a21oi_1,
o21ai_1, and2_1, or2_1 and buf_8, and no flop, clock gate, xor or mux.
The inverter, nand, nor and and-or-invert families that it used most are
held at x2 or x4, because their x1 cells reach too short a distance
(table below). a21o_1 stands for both and2_1 and or2_1, with B1 left on
the tie net for an and, or A1 and A2 joined for an or. buf_4 in every
island takes the place of the two buf_2, and buf_8 stays in the full
islands. The flops are the design's two scan flop types, and the clock
gate is the design's own.

The contents of each island kind are given in the following table.

=========================  =====  =====  ====================================
Cell                       Gate   Full   Use
=========================  =====  =====  ====================================
inv_2                      1      2      inversion, two in series as a buffer
nand2_2                    1      1      two-input logic
nor2_4                     1      1      two-input logic and inverting sums
a21oi_4                    1      1      and-or-invert term, a mux term
a21o_1                     1      1      and, or and and-or terms
buf_4                      1      1      drive of a long net
nand3_2                    0      1      three-input decode
o21ai_4                    0      1      or-and-invert term
xor2_1, xnor2_1            0      1, 1   compare and parity bits
mux2_2                     0      1      select
buf_8                      0      1      drive of the longest nets
sdfxtp_1                   0      2      register without reset
sdfrtp_1                   0      1      register with asynchronous reset
sdlclkp_2                  0      1      clock gate with test enable
conb_1                     1      1      tie cell of the island
=========================  =====  =====  ====================================

The spares must number 1.5 to 2.5% of the design's standard cells.

Every design cell must lie within the reach bound of an island, measured
as the Manhattan distance from the cell's centre to the farthest gate-mix
cell of that island. Nets are routed in x and y, so this distance is the
shortest wire that joins a spare gate to the cell. The bound is the length
of net that the weakest x1 gate of the gate mix, a21o_1, drives within the
0.75 ns slew limit at ss (sky130_fd_sc_hd__ss_100C_1v60), at an input slew
of 0.75 ns. Its load is two spare inputs of 4.62 fF (pin A of nand2_2, the
largest input of the x2 gates) and 0.242 fF per um of wire. That is the
highest of the extracted figures of change 1.2.1's slew nets (0.210 to
0.242 fF per um, most of the wire on met3), so the bound holds for the
worst layer mix seen. The wire's resistance is left out, since it is small
against the output resistance of an x1 gate.

The load at which each output transition reaches 0.75 ns is read from the
Liberty tables by ``scripts/spare_reach.py reach``, as the lower of that
load and max_capacitance, which is the transition load for every cell
below. The following table gives the island cells and, for comparison,
the x1 cells of the families that change 1.2.1 used.

==========  ==========  =========  =========
Cell        Load (fF)   Wire (fF)  Reach (um)
==========  ==========  =========  =========
a21o_1      55.74       46.50      192.1
nand2_2     87.27       78.03      322.4
nor2_4      71.98       62.74      259.2
a21oi_4     63.55       54.31      224.4
inv_2       100.26      91.02      376.1
buf_4       173.45      164.21     678.5
nand3_2     55.36       46.12      190.6
o21ai_4     62.14       52.90      218.6
mux2_2      91.91       82.67      341.6
buf_8       305.64      296.40     1224.8
xor2_1      21.18       11.94      49.3
xnor2_1     19.05       9.81       40.5
and2_1      48.43       39.19      162.0
or2_1       51.11       41.87      173.0
nand3_1     30.03       20.79      85.9
nor2_1      24.24       15.00      62.0
o21ai_1     21.94       12.70      52.5
a21oi_1     20.64       11.40      47.1
==========  ==========  =========  =========

The bound is a21o_1's 192.1 um, rounded down to 190 um. Every other cell
of the gate mix reaches farther, and so do nand3_2, o21ai_4 and mux2_2 of
the full islands. xor2_1 and xnor2_1 reach about 45 um and must drive a
far load through their island's buf_4. The bound holds at the slew limit
itself, so a patch at the bound leaves no margin on an x1 gate, and the
planner's own derating (section 7.6.1) will take the x2 or x4 gate or a
buffer there.

The islands are placed after global placement and a first detailed
placement, so that they are planned on legal cell places. Cells from
global placement can lie on a macro, where no island stands near them.
Six full islands stand at fixed places: under the AHB and interrupt pins
(the north edge's west third), at the verdict output registers, and in the
channel in front of each bank's pin edge, at the middle of its two macros,
60 um from the edge. Four more follow the registers (logic_1 to logic_4).
Each starts at the register farthest from every island so far, moves to
the mean of its registers for ten passes and then steps toward its
farthest register, so that the largest distance shrinks.

The gate islands (gate_1 onward) then cover the design cells and the
empty rows, which are sampled every fourth row and every 20 um outside the
macros, hard keep-outs and gaps. The rows count because clock-tree and
repair buffers are placed there later. In a first trial without the
samples, 12 repair buffers of global route stood in the empty strip west of
u_sess_b1_lo, up to 365 um from an island. The placement aims at the bound less 5 um, because the second detailed
placement still moves the logic by a few um. Candidates stand on a diamond
lattice, the tiling of Manhattan circles, at a pitch of the aim less 12 um
for the island's own extent. In lattice order, a candidate is kept where it
brings a design cell within the aim that no island so far covers. Islands
are then added at the farthest cell while any lies beyond the aim, and last
an island is dropped, from the last one back, when every cell within its
aim has another island. Every step is deterministic, so a placement always
gives the same islands.

Design cells are the standard cells of the design other than taps, fill
and the spares. Cells in the macro gaps (the driver column beside a
high-word macro's left edge) are left out, as the registers there were in
release 1.2, because the gap is no logic region and no island can stand
there.

The placement stage measures every design cell against the islands on the
final legal placement, writes ``reports/3_place_spare_reach.rpt`` (bound,
islands, cells over the bound, farthest cell, farthest register from a
full island, the gap cells and the farthest of them) and the same lines to
its log, and fails when any design cell outside the gaps lies beyond the
bound. ``make test-spare-reach`` runs the check on the placed database at a
bound of 100 um and must see it fail.

An island fills its rows from the one nearest its centre outward, within
16 um along the row for a gate island and 40 um for a full one, on sites
that no macro, tap, keep-out or soft blockage holds, and its cells are
placed FIRM before the second detailed placement, which moves the logic
around them. A band 50 um deep in front of each bank's pin edge holds the
SRAM pin buffers and the logic on their nets, and takes no island: with an
island 35 um from u_sess_b1_hi's edge, the first global route overflowed
by 4 at that edge (run-15). An island whose centre falls on a macro, a
keep-out, that band or a row end moves on a 10 um grid, up to 150 um in
Manhattan distance, to the nearest centre where its cells fit.

The tie cell keeps one free site on each side, because conb_1 beside some
cells breaks npc.2. Every input is tied to the island's tie-low net, clock
pins and the reset of sdfrtp included, and every output drives only its
met1 landing (section 7.6.2). The
gates, buffers, clock gate, tie cell and tie net are do-not-touch, so that
no repair, resize, removal or ECO step changes them. The flops are left
free of that mark, because a do-not-touch flop stops the tree builder, and
with the clock pin on the tie net no clock reaches them. They are on no
scan chain.

A placement trial at 4 threads (``make place THREADS=4``) of these islands
on release 1.2's RTL, before the node-pair change joined rtl/, gave the
islands in the following table, and the same trial was
continued through clock tree synthesis and global route (``make global
THREADS=4``). The reach check was run once more on the global-route
database (``flow/checks/spare_reach.tcl`` with CHECK_DB), since the clock
tree and the repairs add cells. The leakage is the sum of
cell_leakage_power in sky130_fd_sc_hd__tt_025C_1v80 over the spare list
(``scripts/spare_reach.py leakage``).

===================================  ============================  ============================
Figure                               Placement                     Global route
===================================  ============================  ============================
Islands                              69 (10 full, 59 gate)         69
Spare cells, tie cells included      593                           593
Design standard cells                24,258 (152 in the gaps)      26,596 (170 in the gaps)
Spares over design cells             2.44%                         2.23%
Farthest design cell                 input7476, 181.8 um (gate_4)  _25628_, 181.4 um (gate_10)
Farthest gap cell                    284.6 um (sess_1)             298.7 um (sess_1)
Farthest register, full islands      432.4 um (logic_2)            432.4 um (logic_2)
Spare leakage at tt                  2.55 nW                       2.55 nW
===================================  ============================  ============================

The 575 spares of release 1.2 sum to 2.62 nW by the same method. On
release 1.3's sources, the placement of run-23 (repeated byte for byte by
run-24) held 70 islands (10 full), 600 spare cells and 24,103 design cells
(2.49%), with the farthest design cell, _28152_, 181.4 um from gate_26, 162
cells in the macro gaps (the farthest 284.6 um from sess_1) and the
farthest register 412.4 um from the full island verdict. The
timing of the trial is compared with release 1.2's run-22 in the
following table, from the functional-mode stage reports (4_cts_func.rpt
and 5_global_route_func.rpt, setup at ss and hold at the worst corner).

=========================================  ===========  ===========
Figure                                     Run-22       1.3 trial
=========================================  ===========  ===========
Worst setup slack after CTS (ns)           0.300        0.321
Worst hold slack after CTS (ns)            0.150        0.149
Worst setup slack after global route (ns)  0.375        0.330
Worst hold slack after global route (ns)   -0.005       0.148
Slew / cap violators, global route         46 / 5       30 / 1
Global route overflow                      0            0
Global route wirelength (um)               2,170,753    2,175,011
=========================================  ===========  ===========

The placement stage was run a second time from the same sources, within
``make ci-flow THREADS=4``, and wrote a spare list identical to the
first. Detailed route, the ECO stage and sign-off were not run on this
placement.

``make views`` writes the spare-cell list of the final database
(instance, master, island, x, y) next to the views and fails if any spare
cell has moved, changed master or disappeared since placement.

A metal-only change uses the spares as follows.

* A spare gate's input is cut from the tie-low net and joined to its new
  driver, and its output is routed to its load. Unused inputs stay tied.
* A spare flop's CLK is cut from the tie net and joined to the nearest
  leaf buffer of its clock (the list of register clock nets by driver in
  the clock reports names them). The leaf's skew then changes by that one
  load, which the change's own timing run must check.
* A spare flop joins a scan chain by cutting one link of the nearest
  chain: the link's SCD net is moved to the spare's SCD, the spare's Q
  drives the old SCD pin, and its SCE joins scan_en. The chain grows by
  one, and the scan check reads the new length from the chain report.
* The spare clock gate takes its CLK from a leaf as a flop does, its GATE
  and SCE from the new enable and scan_en, and drives the new flops' CLK.

7.6.1 Change 1.2.1
~~~~~~~~~~~~~~~~~~

Change 1.2.1 (interface specification, section 8) is made on the spares
of release 1.2. The patched RTL is synthesized by the flow's own script,
and the planner compares that netlist with the 1.2 layout netlist, flop by
flop in functional mode, by simulation and ABC. 116 flops of the AHB slave
and bridge change their next state, and no flop is added. The planner
then rebuilds the change at a few patch points. At each, a load pin or a
whole net takes a new function of existing nets, built from spare gates,
and a patch stands only once ABC has proved every flop downstream of it.
A gate that drives nothing afterwards keeps its place, with its
output cut and its inputs tied to the nearest island's tie-low net. The
written plan is proved once more against the patched netlist, and the
sign-off equivalence check then compares the routed netlist with it.

The logic of a patch can lie more than 100 um from the nearest island with
free gates (112 um for change 1.2.1), and each new branch adds about
0.21 fF per um at ss, which an x1 gate cannot drive far (nor3_1 reaches
0.75 ns of transition at 13.7 fF). The planner
therefore places each patch on the island with the least predicted
overload, takes an overloaded input from a buffered or inverted copy of
the net or computes it again on a spare gate from the net's own inputs,
and lets a spare buffer drive a patch's load pins. Its prediction is the
rectilinear spanning tree of the pins, times 1.1, plus the pin
capacitance, against 0.85 of the driver's limit, the lower of
max_capacitance and the load that gives 0.75 ns at an input slew of
0.3 ns. A net still over is reported, and sign-off's electrical check
measures the routed nets. The ECO route keeps each net of the plan to the
gcells around that spanning tree.

The plan of change 1.2.1 on the final database of release 1.2 is given
below (eco-trial-3, reports/eco_plan.rpt of the ECO build). It uses 14
spare gates, among them three buffers that drive the patch's loads, and
patch 6 computes _02364_ again from two buf_2 outputs (nor2_1) in place of
reading the nor2_1 that drives it.

=====  ========================  =====  ========================================
Patch  Point                     Flops  Spare gates (island)
=====  ========================  =====  ========================================
1      load pin on stage_valid   30     nor2_1, buf_8 (sess_0)
2      net _16062_               35     a21oi_1, or2_1 (sess_0)
3      load pin on _16033_       48     inv_2 (sess_0)
4      load pin on net4572       1      inv_2, o21ai_1 (sess_0)
5      load pin on net6801       1      inv_2, nand3_1, and2_1, buf_2 (logic_19)
6      load pin on _12241_       1      nor2_1, nand3_1, buf_2 (sess_0)
=====  ========================  =====  ========================================

The table is also run-21's plan. run-20 and run-22 planned patch 5 from
the same inputs as inv_2 (_16050_), inv_2, nand3_1, and2_1 and buf_2, 15
spare gates in all. Two causes made the plan vary: the search had a wall-clock
limit of 2 s (taken out after run-20), and the load repair, which keeps
the first of equal options, tried a net's buffered and inverted copies in
the order of a Python set, which follows the interpreter's string hashing
(both copies of _16060_, net5064 and _16050_, left 23.4 fF of overload).
The planner now lists the copies in sorted order and gives run-20's plan
whatever the hashing (run-21, section 7; run-22).

Patches 4 to 6 carry the ERROR of a rule high word with no staged low word
to xfer_req, waiting and ahb_hresp. Gate _29892_ (a21oi_1) is left driving
nothing.

The ECO stage (flow/eco/apply.tcl) connects the plan on the 1.2 database,
removes the wires of every net that it touches and routes them again on
met1 to met4, by incremental global route and detailed route. No cell is
added, removed, moved or resized. A net that then breaks an antenna rule
has its long met2 and met3 runs moved up a layer. A pin whose met4 run
still breaks the rule is driven from a free spare buf_8 of the nearest
island, because a run on the top routing layer cannot move up and no diode
may be added. The metal fill of met1 to met4 is laid again after the
route, since the router does not see it.

The route must also leave li1 as built. A cell pin is li1, and an mcon
via's li1 pad is the size of its cut, so a via that the router sets at a
pin's end puts up to 55 nm of li1 past the pin. Every such pad of the base
must stay, and no new one may come. The route lays the touched nets again,
the spare islands' tie nets among them, and in eco-trial-3 the router put
the vias of three spare flop pins one track from the base's, which took
four pads away and brought three, and the new via on a buf_8 output stuck
out by 5 nm. After the route, and ahead of the fill, the ECO stage
(flow/eco/li1_pads.tcl) therefore moves each pin via of a routed net whose
pad lies past its pin: to the base's via on the same pin, on its row or
column, where the base had a pad past that pin that the route took away;
or else by the smallest step of 5 to 60 nm that brings the pad inside the
pin. One met1 patch covers both via pads (a 0.14 um run between them
left a notch that broke m1.2), and a met1 run inside it joins the moved
via to the router's wire at the old place, since extraction joins wire
pieces only where their points meet. A via that no step brings inside its
pin is where the router took the pin as a jumper and met1 around it leaves
no place inside: in run-20, net7029 entered _25674_/A1 at the base's via
and left it at the far corner, 85 nm past the pin, with net5312's met1 and
via 0.10 um from any place inside. Such a via ends the attempt, as a
router stop on a pin does, and the next attempt, from the base database
again, reroutes its net with an obstruction on the via's cut at that
place (up to three places, six attempts in make); the obstruction is taken
out after the route. A pad still past its pin after that is reported in
reports/eco_li1_pads.rpt, and ``make eco-mask-check`` compares li1 and
every other layer outside mcon to met4 with the base GDS.

7.6.2 Output landings
~~~~~~~~~~~~~~~~~~~~~

From release 1.3, the base brings every open spare output up to met1, so
that a later change adds only met1 and the layers above. Without this, each
output that a change uses needs a new mcon via, which the frozen check
counts as a change of the base layers.

A landing is an L1M1_PR_MR via, the via that the router uses on every
sky130hd pin, with its cut inside the output pin's li1, and a met1 patch of
0.39 by 0.23 um centred on it (0.0897 um2 against met1's minimum area of
0.083 um2). The patch lies along the met1 track, so the tracks above and
below stay free. The via centre is placed on a met1 track, and on a met2
track where the cut fits there. The patch keeps 0.14 um from the cell's own
met1 (the rails and any obstruction), and the place is chosen to keep
0.2 um from every other signal pin of the cell and of its neighbours in the
row, then half a met1 spacing inside the cell's edges. A router via on such
a pin then keeps its spacing to the patch. An output that is already on a
net (the tie cell's LO) or has met1 in its own pin takes no landing. The
spares are found by instance name and their outputs by the masters' output
pins, so any island mix is served.

The landings are made in the detailed-route stage (flow/dpi_classifier/landings.tcl,
called from 5_detail.tcl). Before the detailed route, each place is held by
an obstruction on met1 over the patch and one on mcon over the cut, which
the router keeps its spacing from. After the antenna rounds, the
obstructions are removed and each output joins a net of its own,
<instance>_<pin>_landing, whose wire is the via and the patch. The nets are
do-not-touch and carry no load, and no instance is added, so the function
does not change. reports/6_landings.rpt lists every landing.

An ordinary wire of a one-pin net was chosen over special-net shapes
because the extraction, the DEF, the GDS writer and the LVS netlist then
treat the landing as any other routed net. The output is extracted as a
net with its via and patch, and the LVS netlist joins the output to a net
of one pin, which the layout's node must match.

The spare list (section 7.6) gives each spare's outputs and landings. On a
routed database, every spare output must have an mcon via on its li1 (or
met1 in the pin) with met1 of at least the minimum area around it, and
each one without is named on a FAIL line, which fails ``make views``. The
list of the placed database has no landings and is not judged for them.
``make test-spare-landings`` removes one landing from a copy of a routed
database and must see the list fail on that pin.

On a copy of run-22's global route, the detailed-route stage held and then
wrote 575 landings, in about 4 s, and ended with no router marker and
every spare output landed (runs/trial-landings.rst). The first choice of
place, farthest from the cell's own pins, put the clock gate's GCLK
landing 35 nm from the cell edge, where the next cell's tie net broke
met1 spacing against it in 4 islands, which is why the neighbours' pins
are now counted.

A later change that uses an output must keep the landing's via and move
the output, with the landing's wire, onto the new net. The ECO tools of
change 1.2.1 (flow/eco/plan.py, spares.tcl and apply.tcl) take a spare with
any net on its output for a used one, so they must learn the landing nets
before they can be run on a 1.3 base.

7.7 SRAM pin drive
------------------

The macro Liberty limits the transition on addr0 and wmask0 to 0.04 ns, the
top of its characterization table, which no sky130hd cell meets at the slow
corner even into the bare pin. wmask0 is tied high, and these pins are
listed as macro pins held to the transition limit of the SDC, with that
reason.

Each address, chip-select and write-enable pin of port 0 is driven by its
own buffer (buf_4) placed just outside the macro edge that carries the pin,
and each read-data bit drives a buffer (buf_8) there before its long wire.
The left-edge pins of a high-word macro face the 60 um gap, so the buffers
for them land in the placeable column kept beside that edge. The
placement step inserts these 336 buffers after global placement and keeps
them out of later repair. In run-5, without them, dout0[11] of u_rule_b0_lo
drove 31.9 fF against its 27.56 fF limit, and the long nets into the macros
took up to 11 antenna diodes each. The write-data pins take no buffer,
because buffers on every din0 and dout0 pin overflowed global routing along
the session macros' pin edge. The buffers sit 12 um and 24 um from the edge
by turns, so that they fill two rows.

8 Risks
=======

The known risks are listed below.

* The walk loop and the session loop each cross a bank multiplexer between a
  north and a south macro, over the channel, and neither can take a stage.
* The issue window at the west end compares its entries with every context
  session, a wide fanout across the session cluster.
* The verdict path has one cycle of margin against the 19-cycle limit.
* The issue window sees the write-pending flag of the context whose entry
  enters the write-back register in the same cycle (section 4.2), so the
  completion-order head and the write-back enable now join the window's
  session compares on its path to the issue register.
* The macros have typical Liberty only, used with a 10% derate, so their
  slow-corner margin is unknown and every result that rests on it is an
  estimate.
