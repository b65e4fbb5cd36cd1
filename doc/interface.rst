.. ===========================================================================
.. interface.rst: ports, records and registers of dpi_classifier
.. ===========================================================================

=====================================
dpi_classifier: Interface Datasheet
=====================================

dpi_classifier classifies Modbus/TCP application data units (ADUs). Each ADU
arrives on a 128-bit AXI4-Stream and is answered by exactly one 32-bit verdict
record. A request is checked against the rule tree of its device and recorded
in its session entry, and a response is checked against the outstanding
request of its session. An AHB-Lite slave on the fabric clock loads the rule
table and reads the session table and the counters. This document specifies
everything that can be seen at the ports and registers.

1 Ports
=======

The block has the ports below. Every output is driven from a register of its
own clock domain.

======================  =====  =====  ==========================================
Port                    Dir    Clock  Function
======================  =====  =====  ==========================================
clk                     in            Core clock, 75 MHz
rst_n                   in            Core reset, active low, asynchronous assert
s_axis_tdata[127:0]     in     clk    ADU bytes, byte 0 in bits 7:0
s_axis_tkeep[15:0]      in     clk    Byte enables
s_axis_tuser[15:0]      in     clk    Session, device and direction
s_axis_tlast            in     clk    Last beat of an ADU
s_axis_tvalid           in     clk    Beat valid
s_axis_tready           out    clk    Beat accepted
verdict_data[31:0]      out    clk    Verdict record
verdict_valid           out    clk    Record valid
verdict_ready           in     clk    Record accepted
hclk                    in            Fabric clock, 50 MHz, asynchronous to clk
hresetn                 in            Fabric reset, active low, released on hclk
ahb_hsel                in     hclk   Slave select
ahb_haddr[13:0]         in     hclk   Byte address
ahb_htrans[1:0]         in     hclk   Transfer type
ahb_hwrite              in     hclk   Write
ahb_hsize[2:0]          in     hclk   Transfer size
ahb_hwdata[31:0]        in     hclk   Write data
ahb_hready              in     hclk   Previous transfer complete
ahb_hrdata[31:0]        out    hclk   Read data
ahb_hreadyout           out    hclk   Transfer done
ahb_hresp               out    hclk   ERROR response
irq                     out    hclk   Interrupt, active high level
scan_en                 in            Scan shift enable, 0 in function
test_mode               in            Test mode, 0 in function
scan_in[7:0]            in            Scan chain inputs
scan_out[7:0]           out           Scan chain outputs
======================  =====  =====  ==========================================

scan_en and test_mode must be held at 0 in function. Chains 0 to 6 are on
clk and chain 7 is on hclk. In the RTL the scan outputs are driven low, and
the chains are stitched in the layout.

2 ADU stream
============

2.1 Transfer
------------

A beat is transferred at a rising edge of clk where s_axis_tvalid and
s_axis_tready are both high. An ADU is a run of beats ending with the beat
that has s_axis_tlast high. Byte k of the ADU is carried in beat k/16, lane
k mod 16, in bits 8(k mod 16)+7 to 8(k mod 16). Every beat but the last must
have s_axis_tkeep all ones, and the last beat must have a contiguous run of
ones from bit 0 (0x0001, 0x0003, ... 0xFFFF). The ADU is at most 260 bytes,
which is 17 beats.

s_axis_tuser is sampled on the first beat of an ADU and ignored on the
others.

==========  ==========  =========================================
Bits        Field       Meaning
==========  ==========  =========================================
8:0         session     Session index, 0 to 511
14:9        device      Device index, 0 to 63, root of its tree
15          direction   0 request (client to device), 1 response
==========  ==========  =========================================

s_axis_tready is low while the core domain is in reset, while the session
table is being cleared after reset (section 7), and while the descriptor
queue is full. With verdict_ready held low, at least WALKS + 9 ADUs (21 in
this block, WALKS as in the block specification, section 3.3) are accepted
before s_axis_tready stays low. Any number of beats can otherwise be
accepted back to back.

2.2 ADU format
--------------

The ADU is an MBAP header followed by the PDU. Fields of more than one byte
are big-endian, as in the Modbus application protocol.

============  =======  ================================================
Bytes         Field    Rule
============  =======  ================================================
0 to 1        txn      Transaction identifier
2 to 3        proto    Protocol identifier, must be 0
4 to 5        length   Count of the bytes that follow, must be total - 6
6             unit     Unit identifier
7             fc       Function code
8 onwards     data     As the function code gives
============  =======  ================================================

2.3 Requests
------------

A request with a supported function code is decoded as in the table below.
The start address is A and the quantity Q, and the range checked against the
rule tree is A to A + Q - 1. The written value is the largest value written
by the request. A coil's written value is 1 for on and 0 for off. Function
23 (read and write multiple registers) carries two ranges, which one node
cannot cover, so it is unsupported and dropped, as is every code not listed.

====  ========================  =====  =======================  =========  ===========================
FC    Name                      Class  Data bytes               Q range    Written value
====  ========================  =====  =======================  =========  ===========================
1     Read Coils                0      A, Q                     1 to 2000  none
2     Read Discrete Inputs      0      A, Q                     1 to 2000  none
3     Read Holding Registers    1      A, Q                     1 to 125   none
4     Read Input Registers      1      A, Q                     1 to 125   none
5     Write Single Coil         2      A, value                 1          0x0000 is 0, 0xFF00 is 1
6     Write Single Register     3      A, value                 1          value
15    Write Multiple Coils      2      A, Q, N, N value bytes   1 to 1968  largest coil bit (0 or 1)
16    Write Multiple Registers  3      A, Q, N, Q registers     1 to 123   largest register
====  ========================  =====  =======================  =========  ===========================

For function codes 1 to 6 the ADU is exactly 12 bytes. For 15, N must equal
ceil(Q/8) and the ADU must be 13 + N bytes. For 16, N must equal 2Q and the
ADU must be 13 + N bytes. Coil bits of the last value byte beyond Q are
ignored. Values are taken from the first Q coils or registers only.

2.4 Responses
-------------

A response is checked only for its MBAP header, its unit identifier and its
function code. Its data is not read.

2.5 Malformed ADUs
------------------

An ADU is malformed if any one of these holds. A malformed ADU is dropped
with reason 1, whatever its function code.

* A beat other than the last has s_axis_tkeep not all ones, or the last
  beat's s_axis_tkeep is not a contiguous run from bit 0.
* It is longer than 260 bytes, or shorter than 8 bytes.
* The protocol identifier is not 0, or the length field is not the total
  byte count less 6.
* For a request with a supported function code: the ADU length, the
  quantity range or the byte count of section 2.3 is broken, A + Q - 1 is
  above 65535, or a Write Single Coil value is neither 0x0000 nor 0xFF00.

A request whose header is well formed and whose function code is not
supported is dropped with reason 2, whatever its length up to 260 bytes.

3 Rule table
============

3.1 Node format
---------------

The rule table holds 512 nodes of 64 bits. Node d, for d from 0 to 63, is the
root of the tree of device d. Each node covers one interval of addresses.

=======  ========  =========================================================
Bits     Field     Meaning
=======  ========  =========================================================
15:0     lo        First address of the interval
31:16    hi        Last address of the interval
39:32    child     Child pair p: left child is node 2p, right child node 2p+1; 0 for none
43:40    access    Bit c allows class c of section 2.3
59:44    vmax      Largest value that a write may carry
63:60    (spare)   Stored and read back, not used by the walk
=======  ========  =========================================================

3.2 Walk
--------

A request that is well formed and supported walks the tree of its device
from the root, reading one node per step.

1. At node n, if A > hi the walk moves to the right child, else if A < lo
   to the left child. Otherwise node n is the matched node. A node with
   lo > hi matches no address: the walk moves right where A > hi and left
   for every other A.
2. If the walk must move and child is 0, or six nodes have been read
   without a match, the request is dropped with reason 3.
3. At the matched node, the request is dropped with reason 4 if access bit
   c of its class is 0 or if A + Q - 1 > hi, else with reason 5 if it is a
   write whose written value is above vmax, else it passes.

The depth of a walk is the number of nodes read, 1 to 6. A rule table entry
is used as it stands when it is read, so a walk that reads a node while the
node is rewritten sees either its old or its new 64 bits, never a mix.
Firmware changes a node only as a pair of writes (section 6.4), so every
node that a walk reads is one that firmware wrote whole.

4 Session table
===============

4.1 Entry format
----------------

The session table holds 512 entries of 64 bits, one for each session.

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
15:0     txn           Transaction identifier of the last passing request
23:16    unit          Its unit identifier
30:24    fc            Its function code
31       outstanding   1 while that request awaits its response
47:32    requests      Count of passing requests, modulo 65536
63:48    drops         Count of dropped ADUs, modulo 65536
=======  ============  ===================================================

4.2 Update
----------

Every ADU reads its session entry and writes it back exactly once, in the
order in which the ADUs of the session were accepted.

=============================  ============================================
ADU and outcome                Entry written back
=============================  ============================================
Request, passes                txn, unit and fc of the request, outstanding 1, requests + 1
Request, dropped (any reason)  Unchanged but drops + 1
Response, matched              outstanding 0, the rest unchanged
Response, not matched          Unchanged but drops + 1
=============================  ============================================

A response matches if outstanding is 1, its txn and unit equal the entry's,
and its function code equals fc or fc + 0x80 (an exception response). A
response that does not match, or is malformed, is dropped with reason 6 or 1.
A dropped request therefore leaves an earlier outstanding request in place,
so its response still matches. A second passing request replaces the first,
whose response is then dropped.

5 Verdict link
==============

5.1 Record
----------

A record is transferred at a rising edge of clk where verdict_valid and
verdict_ready are both high. verdict_data is held stable while verdict_valid
is high and verdict_ready is low.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
8:0      session     From TUSER
14:9     device      From TUSER
15       direction   From TUSER
16       pass        1 pass, 0 drop
19:17    reason      Code of section 5.2
22:20    depth       Nodes read by the walk, 0 for an ADU that does not walk
31:23    node        Matched node for reasons 0, 4 and 5 of a request, else 0
=======  ==========  ===========================================================

5.2 Reason codes
----------------

The reason is the first of these that applies.

====  ===========================================
Code  Reason
====  ===========================================
0     Pass
1     Malformed (section 2.5)
2     Unsupported function code
3     No rule: no node matched
4     Denied: class not allowed, or range beyond hi
5     Written value above vmax
6     Response without a matching request
====  ===========================================

5.3 Order
---------

Records of one session leave in the order in which its ADUs were accepted.
Records of different sessions can leave in any order. Each accepted ADU
gets exactly one record, and none is lost or repeated under back-pressure.

5.4 Latency and rate
--------------------

Latency is counted in clk cycles from the rising edge that accepts the last
beat of an ADU to the rising edge that accepts its record, with
verdict_ready held high, AHB idle and no other ADU in the block. For a
request of depth d, the latency L(d) is at most 19 cycles for d = 6, and
L(d+1) - L(d) is exactly 2, the tree step.

Two ADUs of one session sent back to back are classified in order, the
later one reading the entry that the earlier one writes. Under the
conditions above, with the two ADUs of equal kind and depth and nothing
else in the block, the later record is accepted session_turnaround_cycles
after the earlier one: 2d + 2 cycles for requests of depth d (4 at depth 1,
14 at depth 6) and 4 cycles for responses.

With requests of depth 6, one beat each, random sessions and devices,
verdict_ready high and AHB idle, the block sustains one record every 6.0
cycles in steady state. The rate is the count of clk cycles between the
first and the last record of a window of at least 200 records, divided by
the records less one.

6 Register map
==============

6.1 Address map
---------------

The slave decodes ahb_haddr[13:0]. Only aligned 32-bit transfers are
supported. A transfer with ahb_hsize other than 2, with ahb_haddr[1:0] not
zero, or to an address outside the map gets an ERROR response.

================  =================  ========================================
Address           Region             Content
================  =================  ========================================
0x0000 to 0x0FFF  Rule table         Entry i at 0x0000 + 8i, low word first
0x1000 to 0x1FFF  Session table      Entry i at 0x1000 + 8i, low word first
0x2000 to 0x201B  Registers          Section 6.2
================  =================  ========================================

Each table appears as 512 contiguous 64-bit entries: the word at base + 8i
holds bits 31:0 of entry i, and the word at base + 8i + 4 holds bits 63:32.

6.2 Registers
-------------

The registers are listed below. The counters count records as they are
accepted on the verdict link, and wrap at 2^32.

=======  ============  =====  ==================================================
Offset   Name          Type   Content
=======  ============  =====  ==================================================
0x2000   STATUS        RO     Bit 0: core ready (out of reset, sessions cleared)
0x2004   PASS_COUNT    RO     Records with pass 1
0x2008   DROP_COUNT    RO     Records with pass 0
0x200C   MALF_COUNT    RO     Records with reason 1
0x2010   IRQ_STATUS    W1C    Bit 0: a drop was sent. Bit 1: a malformed ADU was sent
0x2014   IRQ_ENABLE    RW     Bits 1:0 enable the bits of IRQ_STATUS
0x2018   COUNT_CLEAR   WO     Writing 1 to bit 0 clears the three counters
=======  ============  =====  ==================================================

Bits that the table does not name read 0, and writes to them have no effect.
Writes to RO registers and reads of COUNT_CLEAR complete with OKAY and have
no effect (reads return 0).

irq is high while IRQ_STATUS and IRQ_ENABLE have a common bit set, and
follows them within 4 hclk cycles.

6.3 Responses and wait states
-----------------------------

An ERROR response takes two cycles, with ahb_hreadyout low in the first and
ahb_hresp high in both. ahb_hrdata changes only at the edge that starts the
last cycle of a read's data phase (ahb_hreadyout high), and holds its value
through wait states, writes and ERROR responses until hresetn clears it
(section 7). STATUS and a staged low-word write (section 6.4) complete with
no wait state. Every other access crosses into the core domain and holds
ahb_hreadyout low until it completes.

The bounds are listed below.

==========================================================  ======================
Access                                                      hreadyout low for
==========================================================  ======================
Register other than STATUS                                  at most 12 hclk cycles
Register behind a timed write of a staged session word      at most 32 hclk cycles
Table access needing one macro operation                    at most 20 hclk cycles
Table access that first writes a staged session word alone  at most 40 hclk cycles
Rule high-word write with no staged low word (ERROR)        exactly 2 hclk cycles
==========================================================  ======================

A staged rule word is never written alone, so no access waits for it.

The table bounds hold under full traffic. A rule table access takes the bank
that no walk lane reads in that cycle, and after 4 clk cycles without one it
takes the next walk boundary of either lane, which delays that lane's next
walk by two cycles. A session table access takes a cycle in which the tracker
leaves its bank free, and after 4 clk cycles without one the tracker's next
read waits one cycle.

While STATUS bit 0 is 0, an access to a table or to a register other than
STATUS gets an ERROR response. An access that is waiting when the core domain
enters reset completes with OKAY if the core's acknowledge reached the AHB
side first, and with ERROR otherwise. The core may have completed the access
before the reset and still be answered ERROR, because rst_n clears the
acknowledge while it crosses into hclk. ERROR after a core reset therefore
means that the outcome is unknown. A write was either done whole or not at
all, so the entry or register holds its old or its new value (for a rule
pair, its old or its new 64 bits), and a read returns no data. Firmware
should wait for STATUS bit 0 and then write the entry again, or read it back.

6.4 Staged words and read capture
---------------------------------

The macros hold each entry in a low and a high word. A low-word write is
held in a stage of one word, and the high-word write to the same entry then
writes both halves in one macro cycle. A rule-table node is written only
so, as a pair, so that a walk never sees a node with a new interval and old
bounds. A session word may also be written alone.

Firmware changes a rule node by writing its low word and then its high
word. The node reaches the walks whole when the high-word write completes,
however long the time between the two writes, and whatever reads, register
accesses or high-word writes come between them. Only a low-word write to
another entry of either table, or a reset, takes the staged word away. Register
accesses leave the stage alone, but for the timed write of a session word
below. Every table access is answered as follows.

======================================================  ============================================================================================
Access                                                  Outcome
======================================================  ============================================================================================
Low-word write, stage empty or holding the same entry   Staged, no wait state. A later low-word write to the staged entry replaces the staged value
Low-word write, a rule word of another entry staged     Staged at once, no wait state. The rule word is dropped, and its node keeps its 64 bits
Low-word write, a session word of another entry staged  The session word is first written alone, then the new word is staged
High-word write to the staged entry                     Both halves are written in one macro cycle, and the stage empties
High-word write to a rule entry that is not staged      ERROR, and nothing is written. The stage stays as it was
High-word write to a session entry that is not staged   The high word is written alone. The stage stays as it was
Low-word read of the staged entry                       Returns the staged value. Walks do not use a staged rule word until its high word is written
High-word read answered from the read capture (below)   Returns the captured half with no wait state. The stage stays as it was
Any other read, a rule word staged                      Reads the macro. The stage stays as it was
Any other read, a session word staged                   The session word is first written alone, then the macro is read
======================================================  ============================================================================================

A staged session word that nothing else has written is written alone once
16 hclk cycles have passed since it was staged, ahead of any waiting access,
and walks and the tracker use it within 60 hclk cycles of the write that
staged it. A staged rule word has no such time limit. It stays staged until
its high word is written, until another low-word write replaces it, or until
hresetn or a core reset discards it (section 7). Its node then keeps the 64
bits that it had.

A session word can be written alone, by the timed write or ahead of
another access. The tracker writes back whole entries and firmware writes an
entry only while its session is idle (section 6.5), so no tracker read sees
half of a firmware write. Firmware may also need to write one word of an
entry alone, for example to clear the counters in the high word.

A low-word read captures the whole entry. A high-word read of the same entry
that follows it, with no table write in between, returns the captured half
with no wait state. A high-word write answered ERROR for want of a staged low
word counts as a table write. A later low-word read replaces the capture,
and a transfer answered ERROR for its size or alignment changes neither the
capture nor the stage. Any other high-word read reads the macro.

6.5 Shared resources
--------------------

Requests can meet on one entry or one port as follows.

=======================================================  ===============================================
Case                                                     Outcome
=======================================================  ===============================================
Two ADUs of one session in the window                    The older issues first, the younger waits for its write-back
ADUs of different sessions                               Issue and complete in any order
AHB rule write and a walk on that node                   The walk reads the old or the new node, whole
AHB rule access and the walk lanes                       AHB waits within the bound of section 6.3
AHB session write and a tracker write-back               Free: the later macro write stays; a write-back writes the whole entry
AHB session read during traffic                          Returns the entry before or after any one write-back, whole
Counter read and records in flight                       Counts records accepted up to a cycle inside the access
W1C of IRQ_STATUS or COUNT_CLEAR, and records in flight  Acts on the records accepted up to a cycle inside the access. Later records set their bits and count again
=======================================================  ===============================================

A tracker write-back writes both words of the entry, so an AHB write that
reaches the macros between an ADU's session read and its write-back is
overwritten, and the next ADU of the session reads the entry as written
back. Firmware should write the session table only while the session is
idle. A session is idle once the record of every accepted ADU of that
session has been accepted.

7 Resets
========

Each reset can be applied alone. Each must be held low for at least 100 ns,
which covers 7 clk and 5 hclk cycles, and clears every synchronizer,
handshake and pipeline that it reaches.

===================  ===========================================================
Reset                Effect
===================  ===========================================================
rst_n alone          s_axis_tready and verdict_valid fall at once. ADUs in the block and a partly received ADU are discarded without records. Counters and IRQ registers clear. The rule table keeps its contents, and a macro operation under way completes whole. After release the tracker clears all 512 session entries in 256 clk cycles. s_axis_tready rises at most 262 clk cycles after the release, and STATUS bit 0 reads 1 at most 3 hclk cycles after that. The AHB side discards its staged low word and read capture, and answers ERROR for core accesses until STATUS bit 0 is 1. A discarded rule word leaves its node as it was.
hresetn alone        The AHB slave returns to idle at once, with ahb_hreadyout high and ahb_hresp low, and irq falls. The staged low word and the read capture are discarded, and a discarded rule word leaves its node as it was. An access that has reached the core completes there with the address and data that it was given, and one that has not is cancelled, so the addressed entry holds its old or its new value and no other entry changes. The counters, IRQ_STATUS and IRQ_ENABLE keep their values, and irq follows them again within 4 hclk cycles of the release. ahb_hrdata is cleared to 0. The stream and verdicts go on.
Both                 Both effects.
===================  ===========================================================

The first transfer after hresetn is released, in the first hclk cycle, is
accepted and answered normally. The first beat after s_axis_tready rises is
accepted normally.

8 Changes from release 1.2
==========================

The AHB slave stages rule-table words as release 1.2.1 did, which differs
from release 1.2, and two rules that the logic of release 1.2 already
followed are stated. The differences are listed below.

=====================================================  ==============================================  =====================================================
Case                                                   Release 1.2                                     Release 1.3
=====================================================  ==============================================  =====================================================
Rule low word staged, no high word comes               Written alone after 16 hclk cycles              Held until its high word, another low word or a reset
Rule low word staged, another table access             Written alone first                             Stays staged, and the access proceeds
Rule high word, entry not staged                       Written alone                                   ERROR, nothing written
Low word while a rule word of another entry is staged  Rule word written alone first                   New word staged at once, rule word dropped
Node with lo > hi                                      Right child where A > hi, not stated            Stated in section 3.2
ERROR of an access across a core reset                 Stated as an access that the core had not done  Stated as an outcome that is unknown
=====================================================  ==============================================  =====================================================

In release 1.2, walks could therefore use a node whose low word was new and
whose high word was old, a rule that firmware never wrote.
