.. ===========================================================================
.. model.rst: Murphi models of the session order
.. ===========================================================================

=======================================
dpi_classifier: Session Order Models
=======================================

Two Murphi models check how dpi_classifier keeps the session table and the
per-session verdict order. The message model checks the update rules of the
session entry (Interface Datasheet, section 4.2) on two sessions with the
pipeline folded into one atomic step. The pipeline model runs the RTL's
issue window, issue register, session read with its forward, contexts, lane
ring, completion order, write-back register and verdict path cycle by
cycle, with every register that takes part in the order. Both are checked
with rumur, and each run explores every reachable state of its
configuration. The message model was written ahead of the RTL and checks
the update rules of the plan. The pipeline model follows the RTL of the
session loop register by register (session_tracker, rule_walker's
write-pending flags, issue_window, verdict_unit) and checks it, in the
configuration of section 2.2; the bench takes its directed tests from both.

1 Message model
===============

1.1 Contents
------------

ADUs of two sessions enter a shared stream in acceptance order. The tracker
takes the oldest ADU of either session, applies the table of section 4.2 to
its entry in one step and puts the verdict on the link. A client per session
takes the verdicts in order and holds the request it waits on. Every
combination of ADU kind and entry state is handled by name, and any other
combination is an error, as is a verdict that the client does not expect in
its state. The ADU kinds are listed below.

==================  ==========================================================
Kind                Meaning
==================  ==========================================================
Passing request     Passes the rule check, carries a txn
Dropped request     Fails a rule check or is malformed, txn not used
Response            Well formed, carries a txn, matched against the entry
Malformed response  Dropped with reason 1 without a match
==================  ==========================================================

The unit identifier and function code are compared exactly like txn, so one
txn of two values stands for all three, and the exception form (fc + 0x80)
falls under the same compare. Because the stream takes any response, matched
ones, unmatched ones, repeats and responses to a replaced request all occur.

1.2 Size
--------

The sizes below are the smallest at which two ADUs of one session and one of
the other are waiting together.

=====================  =====  ================================================
Parameter              Value  Note
=====================  =====  ================================================
Sessions               2      Symmetric, reduced by rumur
Stream entries         3      Accepted ADUs not yet classified
Verdict link entries   1      Classified, not yet taken by the client
txn values             2
requests, drops        0..2   Counted modulo 3
=====================  =====  ================================================

2 Pipeline model
================

2.1 Contents
------------

Every rule firing is one clock cycle, and every signal of the cycle is
computed from the registers as they stand before its edge. In one cycle the
model can accept an ADU of either session, verdict_ready is chosen freely,
and an AHB session access may take the bank (the hold below). The stages
are listed below in the order an ADU passes them; each is a register of the
RTL.

======================  ======================================================
Stage                   Behaviour in the model
======================  ======================================================
Descriptor queue        2 entries, both in the window (the parser is left out)
Window pick             Oldest window entry whose session has no older entry
                        and no context with the write-pending flag set, at
                        most one a cycle, only while a context is free and the
                        issue register is free or issuing; the lowest free
                        context is allocated and its two flags are set
Write-pending flag      Cleared at the edge that loads the context's entry
                        into the write-back register; the window sees it
                        clear already in that cycle (context_pending)
Issue register          Issues (the session read) when the read is ready and,
                        for a request, the next-walk register is empty. A read
                        of the session in the write-back register is
                        forwarded and always ready; any other read waits while
                        the write-back register writes or AHB holds the bank
Read flight and check   Two registers; the check cycle puts the forwarded
                        entry or the table entry read at issue into the
                        context (the entry capture) and matches a response
Lane ring               The next-walk register and the read and compare
                        registers of rule_walker; a walk starts when the
                        compare register is free or ends, and each step takes
                        2 cycles; a request walks 1 step
Completion order        Contexts in order of outcome, a walk's before a
                        check's in one cycle, read at their own pace by the
                        verdict link and by the write-back register
Write-back register     Takes the head of the completion order when it is
                        empty or writing, with the whole merged entry;
                        writes the table in the next cycle unless AHB holds it
Verdict link            Link register and skid buffer; a record enters while
                        the skid buffer is empty, and leaves when
                        verdict_ready is high
======================  ======================================================

A session is in flight while one of its contexts has its write-pending flag
set, as the window sees it. A context is free when both its write-pending
and its record-pending flag are clear. Request outcomes are inputs: a
passing request, or a request whose walk matches and whose value check fails
(reason 5). The hold is an AHB session access that has waited too long: in
that cycle the write-back register keeps its write and a read that is not
forwarded waits. It is chosen only while the write-back register is full and
a descriptor waits in the issue register, the cycles in which it decides
between a forwarded read and a delayed write.

Without contention, an ADU issued in cycle i has its outcome in the
completion order at the edge of cycle i + 2 (a depth-1 walk or a response
match), loads the write-back register at edge i + 3, and the next ADU of its
session issues in cycle i + 4, forwarded, while the write-back register
writes the table. This is session_turnaround_cycles of the block
specification, section 4.2, at depth 1 (2d + 2 in general).

2.2 Size
--------

The pipeline model has the sizes below.

=====================  =====  ================================================
Parameter              Value  Note
=====================  =====  ================================================
Sessions               2      Symmetric, reduced by rumur, one table bank
ADUs per session       2      Accepted and not yet sent, at most
Queue, window          2, 2
Contexts               2
Walk steps             1      A request walks one step of 2 cycles
txn values             1      A response matches when outstanding is 1
requests, drops        0..1   Counted modulo 2
AHB hold               on     Only while a write and an issue wait
=====================  =====  ================================================

With a queue of 3 entries, or with walks of 2 steps, the RTL configuration
ran past five minutes (more than 2.4 million states without finishing), so
the run was cut down to the sizes above. Every collision the order depends
on still occurs: two ADUs of one session waiting in two contexts, the other
session between them, a later ADU held in the window although it would
finish first, a read forwarded in the cycle of a write to the same session,
a forwarded read while AHB holds the write back, and a record sent before
its context's write-back.

3 Properties
============

The properties below are checked in every reachable state or transition.

==========  ================================================================
Property    Check
==========  ================================================================
Ownership   Message model: a passing response answers the request the
            client waits on, and only once. Pipeline model: at most one
            ADU of a session between its session read and the load of its
            write-back register, and no write-back before its session read.
Data        Every verdict equals the sequential result of the ADUs in
            acceptance order, and the entry of a session with nothing in
            flight equals that result.
Order       Every record is the oldest unsent one of its session.
Deadlock    No reachable state in which every transition leaves the state
            unchanged (rumur stuttering detection).
Cover       Pipeline model: a response is held in the window while a
            request of its session has not finished its walk; a read is
            forwarded from the write-back register; a read is forwarded
            while AHB holds the write back. A cover that is never reached
            fails the run.
==========  ================================================================

4 Results
=========

The runs below were made with `make model`, with two threads for the safe
configurations (SAFE_FLAGS="--threads 2", pinned to two cores of a shared
machine) and one thread for the variants. The times are the checker's own,
on a loaded machine.

=============================  ==========  ==============  ======  ========
Configuration                  States      Rules fired     Time    Result
=============================  ==========  ==============  ======  ========
Message model                  8,932,086   18,357,840      176 s   No error
Pipeline model, RTL            1,636,548   13,931,520      236 s   No error
Pipeline model, variant 3      729,444     4,939,008       136 s   No error
=============================  ==========  ==============  ======  ========

In the RTL configuration the covers were reached 190,208 times (a response
held back), 87,168 times (a forwarded read) and 51,072 times (a forwarded
read while AHB holds the write back). Variant 3 compares the window against
context occupancy instead of the write-pending flags. It is slower but
safe, because a session then waits until its earlier record has left the
contexts; it then has nothing to forward, so its two forward covers are
set true, and its response cover was reached 67,968 times.

5 Rejected alternatives
=======================

Each alternative below is set by the VARIANT constant of its model and
must end in a counterexample. The trace is a shortest one, found on one
thread without symmetry reduction.

==========  ==========================================  =========  ==========  =====
Variant     Change                                      Fails      States      Steps
==========  ==========================================  =========  ==========  =====
Message 1   A dropped request clears the outstanding    Data       26,124      6
            request
Pipeline 1  Records chosen by context number            Order      789,070     17
Pipeline 2  Entry written at walk end, before the       Data       4,728       7
            value check
Pipeline 4  Window ignores sessions in flight           Data       11,983      8
Pipeline 5  No forwarding: the read in the cycle of     Data       67,722      11
            the write takes the stale table entry
Pipeline 6  Forward of the written word alone, as the   Data       95,836      11
            earlier write-back register held it
==========  ==========================================  =========  ==========  =====

Every data failure is the settled-entry check. Steps count the clock cycles
of the pipeline model, or the rule firings of the message model. Variant 5
is the failing case of design review R9: the second ADU of a session issues
in the cycle of the first one's write-back and reads the table before the
write reaches it.

Variant 4 runs without the ownership property, which would stop it at the
first double issue, so that the trace shows the damage. The make target
fails if a safe configuration reports any error or misses a cover, or if a
variant does not stop on its property.

6 What the models leave out
===========================

The models leave out the following, which other runs must cover.

* AHB reads and writes of the session table. The pipeline model has only
  the hold by which an AHB access takes the bank from the tracker, and
  chooses it only while a write and an issue wait. The entry an AHB write
  leaves is not modelled: the RTL's write-back writes the whole entry, so
  the write-back register holds what the table holds after its write
  (block specification, section 4.2).
* The parser, the queue's eight entries and the window's four, and the
  rule-table access of AHB (hold_start).
* Reset, and the clearing of the 512 entries after it.
* Rule-table contents and walk decisions, which are inputs here.
* Latency and rate. Walks stop at 1 step in the pipeline model, so the
  turnaround for depths above 1 rests on the bench (+test=session).
* More than 2 sessions, 2 contexts and 2 ADUs of a session in the block,
  and a queue of more than 2. A run with 3 ADUs per session, and runs of
  the RTL configuration with a queue of 3 or walks of 2 steps, did not
  finish within five minutes.
* In the pipeline model, txn values, unit and function code. The match
  compare is covered by the message model.
* Counter wrap beyond 2 (pipeline) and 3 (message) values.
* Two table banks: both sessions share one bank, the worst case for the
  single port.
* Liveness. A property that every state can drain was tried on an early,
  larger message model and did not finish within five minutes, so only
  deadlock detection remains.

7 Choices the specification leaves open
=======================================

The pipeline model makes the RTL's choices below. A change of one of them
in the RTL must be made in the model with it.

1. The session entry is read when the descriptor leaves the issue register,
   and the read's result reaches the context two cycles later, at the check
   edge.
2. The write-pending flag clears at the edge that loads the write-back
   register, and the window sees it clear already in that cycle. The next
   ADU of the session enters the issue register at that edge and issues in
   the following cycle, while the write-back register writes the table, and
   takes the entry by forwarding.
3. The tracker port is single. A forwarded read takes no macro cycle. A
   read of another session waits one cycle while the write-back register
   writes, and while AHB holds the bank.
4. Outcomes enter one completion order, a walk's before a check's in the
   same cycle, and the write-back register takes them one a cycle.
5. A descriptor issues only when a context is free, and the context is
   reserved for it while it sits in the issue register.
6. A context is freed when its record has entered the verdict link and its
   write-back register has been loaded. A record enters while the skid
   buffer is empty.
7. The queue accepts an ADU only if it had room at the start of the cycle.
8. A dropped request's txn is not used, and a cleared entry keeps no
   request fields.

8 Directed tests
================

Each counterexample is written below as a bench test. ADUs of session A and
B are single-beat requests or 12-byte responses. A response with no
outstanding request is dropped with reason 6 and depth 0. The entry check
is an AHB read of the session entry after the last record.

8.1 Same-session records held by back-pressure
----------------------------------------------

Pipeline variant 1 sends the later record of a session first when both wait
in contexts. The inputs are listed in order, with the model's cycles.

=====  ==============================================  ==================
Cycle  Input                                           verdict_ready
=====  ==============================================  ==================
1      Session A response, txn 0                       0
6      Session A response, txn 0                       0
7      Session B response, txn 0                       0
11     Session B response, txn 0                       0
16     None                                            1 from here on
=====  ==============================================  ==================

The expected records are A1, A2, B1 and B2, all with pass 0 and reason 6.
In the failing design B2 leaves before B1, because B2 sits in the lower
context. Which context an ADU takes depends on the allocation rule of the
RTL, so the bench should repeat the test with 0 to WALKS - 1 ADUs of other
sessions sent first and held by verdict_ready, and also with requests of
depth 6 and then depth 1 for session B. Every repetition expects B1 before
B2.

8.2 Dropped request recorded as outstanding
-------------------------------------------

Pipeline variant 2 writes the entry when the walk matches, before the value
check drops the request. The test has these steps.

1. Session A sends FC 6 to a register whose root node matches the address,
   allows class 3 and has a vmax below the value.
2. Session A sends a response with the same txn, unit and function code.

The expected records are the request with pass 0, reason 5, depth 1 and the
root node, then the response with pass 0 and reason 6. The entry must read
outstanding 0, requests 0 and drops 2.

8.3 Back-to-back ADUs of one session
------------------------------------

Pipeline variant 4 issues the second ADU before the first writes back, and
variant 5 reads the table instead of the write-back register. Both lose an
update. The test has these steps.

1. Session A sends two responses back to back, with no request outstanding.
2. The same is repeated with the second response four cycles after the
   first.

The expected records are A1 and A2 in order, each with reason 6, and the
entry must show drops raised by 2 after each pair. The failing designs
raise it by 1. The second response waits in the window and issues in the
cycle of the first one's write-back, four cycles after the first issued,
so both steps take the forwarding path. Pipeline variant 6 forwards the
written word alone: a drop followed by a response of the session then
matches the response against a request that was never recorded.

8.4 Dropped request between a request and its response
------------------------------------------------------

Message variant 1 clears the outstanding request on a drop. The test has
these steps.

1. Session A sends a passing request with txn t.
2. Session A sends a request that is dropped, for example with reason 3.
3. Session A sends a response with txn t and the first request's unit and
   function code.

The expected records are pass with reason 0, drop with reason 3 and pass
with reason 0. The entry must read outstanding 0, requests 1 and drops 1.

9 Running
=========

The models are run from the repository root by the command below. It needs
the Debian package rumur and builds everything under build/model.

.. code-block:: sh

   make -f mk/model.mk model

The whole target takes about 12 minutes on two threads of a loaded
machine, most of it in the two pipeline configurations. Each run is stopped
after 300 s, and a time-out fails it; the RTL configuration of the pipeline
model takes 236 s of that, so it was cut down as section 2.2 gives.
