.. ===========================================================================
.. model.rst: Murphi models of the session order
.. ===========================================================================

=======================================
dpi_classifier: Session Order Models
=======================================

Two Murphi models check how dpi_classifier keeps the session table and the
per-session verdict order. The message model checks the update rules of the
session entry (Interface Datasheet, section 4.2) on two sessions with the
pipeline folded into one atomic step. The pipeline model runs the planned
issue window, contexts, session read, write-back and verdict path cycle by
cycle, with every register that takes part in the order. Both are checked
with rumur, and each run explores every reachable state of its
configuration. The models are written ahead of the RTL, so they check the
plan and give the bench its directed tests, not the RTL itself.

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

Every rule firing is one clock cycle. In one cycle the model can accept an
ADU of either session, and verdict_ready is chosen freely. The stages are
listed below in the order an ADU passes them.

======================  ======================================================
Stage                   Behaviour in the model
======================  ======================================================
Descriptor queue        3 entries, the oldest 2 form the window
Issue                   Oldest window entry whose session has no older waiting
                        entry and nothing in flight, at most one a cycle, only
                        while a context is free
Session read            In the issue cycle, from the table, or from the
                        write-back register when it holds the same session
Issue register          One cycle, then into its reserved context
Contexts                2, each with a write-pending flag set at issue
Walk                    1 or 2 steps of 2 cycles each; a response takes 1 cycle
Record assembly         One cycle: outcome, new entry into the write-back
                        register, write-pending flag cleared, context number
                        into the completion-order FIFO
Write-back register     Writes the table in the following cycle
Completion-order FIFO   2 entries of context numbers
Output buffer           2 entries; a record leaves when verdict_ready is high
======================  ======================================================

A session is in flight while the issue register or a context with its
write-pending flag set holds it. A context is freed when its record enters
the output buffer. Request outcomes are inputs: a passing request, or a
request whose one-step walk matches and whose value check fails (reason 5).

Without contention a request of depth d is accepted in cycle 1, issued in
cycle 2, held in the issue register in cycle 3, walks in cycles 4 to 3 + 2d,
is assembled in cycle 4 + 2d and is on the verdict link from cycle 6 + 2d.

2.2 Size
--------

The pipeline model has the sizes below.

=====================  =====  ================================================
Parameter              Value  Note
=====================  =====  ================================================
Sessions               2      Symmetric, reduced by rumur, one table bank
ADUs per session       2      Accepted and not yet sent, at most
Queue, window          3, 2
Contexts               2
Walk steps             1, 2
txn values             1      A response matches when outstanding is 1
requests, drops        0..1   Counted modulo 2
=====================  =====  ================================================

The limit of two ADUs per session in the block keeps the run under five
minutes. Every collision the order depends on still occurs: two ADUs of one
session waiting in two contexts, the other session between them, a later
ADU held in the window although it would finish first, and a read in the
cycle of a write to the same session.

3 Properties
============

The properties below are checked in every reachable state or transition.

==========  ================================================================
Property    Check
==========  ================================================================
Ownership   Message model: a passing response answers the request the
            client waits on, and only once. Pipeline model: at most one
            ADU of a session between its session read and its write-back.
Data        Every verdict equals the sequential result of the ADUs in
            acceptance order, and the entry of a session with nothing in
            flight equals that result.
Order       Every record is the oldest unsent one of its session.
Deadlock    No reachable state in which every transition leaves the state
            unchanged (rumur stuttering detection).
Cover       Pipeline model: a window entry is held back while the in-flight
            ADU of its session has more walk cycles left than the entry
            needs. A cover that is never reached fails the run.
==========  ================================================================

4 Results
=========

The runs below were made with `make -f mk/model.mk model`, with four
threads for the plan configurations and one thread for the variants, on
a 2.0 GHz Xeon. The times are the checker's own.

=============================  ==========  ==============  ======  ========
Configuration                  States      Rules fired     Time    Result
=============================  ==========  ==============  ======  ========
Message model                  8,932,086   18,357,840      22 s    No error
Pipeline model, plan           1,666,276   10,246,608      19 s    No error
Pipeline model, variant 3      1,365,924   8,489,168       17 s    No error
=============================  ==========  ==============  ======  ========

The cover was reached 180,992 times in the plan configuration and 151,648
times in variant 3. Variant 3 compares the window against context
occupancy instead of the write-pending flags. It is slower but safe, because
a session then waits until its earlier record has left the contexts.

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
Pipeline 1  Records chosen by context number            Order      1,333,687   18
Pipeline 2  Entry written at walk end, before the       Data       7,739       6
            value check
Pipeline 4  Window ignores sessions in flight           Data       16,516      7
Pipeline 5  No forwarding from the write-back register  Data       73,843      10
==========  ==========================================  =========  ==========  =====

Every data failure is the settled-entry check. Steps count the clock cycles
of the pipeline model, or the rule firings of the message model.

Variant 4 runs without the ownership property, which would stop it at the
first double issue, so that the trace shows the damage. The make target
fails if a plan configuration reports any error or if a variant does not
stop on its property.

6 What the models leave out
===========================

The models leave out the following, which other runs must cover.

* AHB access to the session table and its arbitration against the tracker.
* Reset, and the clearing of the 512 entries after it.
* Rule-table contents and walk decisions, which are inputs here.
* Latency and rate. Responses take 1 match cycle, where the plan gives
  about 6, and walks stop at 2 steps.
* More than 2 sessions, 2 contexts and 2 ADUs of a session in the block.
  A run with 3 ADUs per session did not finish within five minutes.
* In the pipeline model, txn values, unit and function code. The match
  compare is covered by the message model.
* Counter wrap beyond 2 (pipeline) and 3 (message) values.
* Liveness. A property that every state can drain was tried on an early,
  larger message model and did not finish within five minutes, so only
  deadlock detection remains.

7 Choices the specification leaves open
=======================================

The models had to fix the points below. The RTL should make the same
choices or the models should be changed with it.

1. The session entry is read in the issue cycle, and the entry travels with
   the descriptor through the issue register.
2. The write-pending flag clears at the edge that loads the write-back
   register. The next ADU of the session issues in the following cycle,
   while the write-back register writes the table, and takes the entry by
   forwarding.
3. The tracker port is single. A read of another session waits one cycle
   while the write-back register writes. Both sessions are placed in one
   bank, the worst case.
4. Two contexts that finish their walks in the same cycle share one
   write-back register. The lower context number writes first and the
   other keeps its flag and writes one cycle later.
5. A descriptor issues only when a context is free, and the context is
   reserved for it while it sits in the issue register.
6. A context is freed when its record enters the output buffer, and a
   record can enter in the cycle the buffer head leaves.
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
raise it by 1. In the plan the second response waits in the window and
issues in the cycle of the first one's write, so both steps take the
forwarding path.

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

The whole target took 2 min 41 s on four threads. Each
run is stopped after 300 s, and a time-out fails it.
