=========================================
Sablefish-WCB Protocol Models
=========================================

1. Design
=========

The ordering between stores, loads, atomics, flushes, evictions and fills is
checked by two explicit-state models written in the Murphi language and
checked with rumur. The message model (``model/wcb_messages.m``) follows the
messages between the spine, two banks of one side and the controller. The
bank pipeline model (``model/wcb_bank_pipeline.m``) follows one bank cycle by
cycle, with its tag and tracker tables, parking entry, fill entries and the
merge pipeline with its bypass.

Both models abstract the line data in the same way. A line is split into two
halves, each standing for a group of nibbles, and each half holds the number
of the request that last wrote it (0 for the memory content after reset).
Requests are numbered in the order in which the L2 port accepts them. A
reference function computes, for a line and a request number, the data that
the line must hold once every earlier write is in it. Atomics write the low
half at the controller and count as writes.

2. Message model
================

The model contains the L2 port with one steer entry for each bank, the
request credits and input queue of each bank, the outer bank's up messages
relayed through the inner bank, the side queue at the controller arbiter and
the controller. A bank handles a request in one step. It merges or allocates
a store, parks a store that finds its line closed or no free way, and holds
the token of a load, atomic or flush against its line. A line write, fill
read or release is queued in the bank's up queue and leaves it with one of
the bank's up credits. Fills return to the bank in any order and without a
credit. The arbiter handles the side queue strictly in order, and the
controller takes the data of a read at its arrival, which is the same as
completing the requests to one line in order.

The sizes are listed in the following table. They are the smallest at which
requests to one line and one set collide and at which the relay and credits
are exercised, and the run stays under five minutes.

==========================  =====  ==============================================
Item                        Value  Note
==========================  =====  ==============================================
Banks                       2      Outer and inner bank of one side
Lines                       3      Two in the outer bank's set, one in the inner
Ways per set                2
L2 requests                 4      Store (low, high or both halves), load,
                                   atomic or flush to any line
Tokens                      1
Fill entries per bank       1
Request credits per bank    1      Input queue of one entry
Up credits per bank         2      Relay queue of two entries
Bank up queue               1
Side queue                  4
==========================  =====  ==============================================

3. Bank pipeline model
======================

The bank takes one item per cycle into its lookup stage, with a returning
fill first, the parked store second and the head of the input queue third.
The lookup uses the tag and tracker state of the cycle, including the way
freed by a line write in that cycle. A store hit or an allocation enters the
merge pipeline, which has a read, a merge and a write stage. An allocation
blocks the lookup in the next cycle because the tag arrays have a single
port. A fill enters the same pipeline behind every older store, closes its
line to new hits and merges only the halves that are not valid. The array
read returns the content from before the write of the same cycle, so the
read stage takes the data of a write to the same way from the write stage,
and the merge stage takes the result of the write stage when both hold the
same way.

A line whose halves are all valid and that has no fill outstanding is sent
by its last merge in the pipeline. The line write is followed in the bank's
up queue by the releases of the tokens held against that line. A closed
partial line starts its own fill read, and a set with no free way and no
fill outstanding starts the fill of its least recently used partial line.
The controller takes one up message per cycle. Up credits and the relay are
left to the message model.

The sizes are listed in the following table.

==========================  =====  ==============================================
Item                        Value  Note
==========================  =====  ==============================================
Lines                       3      All in the one set, so a third line parks
Ways per set                2
L2 requests                 5      Store (low, high or both halves) or load
Tokens                      1
Fill entries                2
Input queue                 2
Up queue                    4
==========================  =====  ==============================================

In every cycle the model chooses whether a request arrives and whether one
of the outstanding fills returns.

4. Properties
=============

The properties of both models are given in the following table. A failed
check stops the run with a trace.

=============  ===============================================================
Kind           Check
=============  ===============================================================
Ownership      At most one way of a bank holds a line, and only its own bank.
Ownership      A busy fill entry belongs to exactly one line that waits for its
               fill, and every waiting line owns its entry.
Ownership      A fill arrives only for a busy entry whose way holds the fill's
               line. A merge is written only to a way that holds its line.
Data           Every line write equals the reference data of its line up to its
               newest store, so it holds every older store, and a late fill has
               overwritten no valid half.
Data           A load, atomic or flush finds at the controller exactly the
               reference data of its line before its own number.
Order          The data checks at the controller, together with the in-order
               arbiter, check that a release arrives after the line write of
               its line's older stores and before any younger line write.
Messages       A release of a token that is not waiting, a second fill read on
               a busy entry or a fill for another line is an error.
Deadlock       The message model reports a state without an enabled rule
               unless every request has completed. The bank pipeline model
               reports a state from which every choice leads back to itself.
=============  ===============================================================

The message model has no cycle of states apart from its final idle rule,
because every other rule moves a request or message forward, so a state without
an enabled rule is the only way in which pending requests can fail to complete.
The bank pipeline model flips a bit in its finished state so that the finished
state is not reported as a deadlock.

5. Results
==========

The results of ``make model`` on the development machine with four checker
threads are given in the following table. The whole target, including
generation and compilation, takes about 4 minutes 45 seconds.

==================  ============  ============  ========  ==========
Model               States        Rules fired   Time (s)  Result
==================  ============  ============  ========  ==========
wcb_messages        16,386,386    43,777,824    128       No error
wcb_bank_pipeline   16,938,403    31,908,438    116       No error
==================  ============  ============  ========  ==========

6. Findings
===========

The models found three rules that must be added to the bank protocol. MF-1
was reported as a counterexample by the first run of the bank pipeline model.
MF-2 and MF-3 were written into the models while they were built, and each
gives a counterexample when it is taken out. Each is covered by a directed
bench test.

=====  =========================  ================================================
ID     Model                      Rule added
=====  =========================  ================================================
MF-1   Bank pipeline              The lookup and the choice of a line to fill see
                                  the way freed by a line write in the same cycle.
                                  Otherwise a load is held against a line that
                                  has already been written and is never released,
                                  and a fill read is started for a free way.
MF-2   Bank pipeline              A full line is sent by its last merge in the
                                  pipeline. Otherwise a younger store to the line
                                  is written into a free way and lost.
MF-3   Message                    A request to the line of the parked store waits
                                  behind it. Otherwise a younger store to that
                                  line allocates first and is overwritten by the
                                  parked store, and a load can be released
                                  without the parked store.
=====  =========================  ================================================

The models also fail when an existing rule is taken out, which shows that the
checks reach these cases. Fills that need a request credit deadlock (DR-02).
An arbiter that sends a line write ahead of an earlier release returns younger
data to the load. A merge pipeline without either of its two bypass points
loses a store.

7. Decisions
============

The following choices were made where the bank protocol leaves the behavior
open. The models check them as stated.

* A store to a closed line waits in the parking entry, like a store that finds
  no free way. When the parking entry is busy, the store waits at the head of
  the input queue.
* Tokens are held against a line, not a way. A token is released when no way
  holds its line, right behind that line's line write.
* A fill read is started whenever a set has no free way and no fill
  outstanding and a fill entry is free. Starting it only at the allocation
  that takes the last free way can miss the start when no fill entry is free
  at that moment.
* A fill entry is freed when its fill is merged. The way is freed by the line
  write.
* Closing a line to new hits when its fill enters the pipeline is not needed
  for the data once MF-2 holds. It is kept because it bounds the delay of the
  line write while stores to the line keep arriving.
* Up messages created by a bank in one cycle are queued as the line write,
  the releases of its line, a release from the lookup and then a fill read.

8. Limits
=========

Both models use one set and abstract a line to two halves, so different sets,
the pseudo-LRU of four ways and the nibble formats are not covered. Only one
token is modelled, so two loads to one line at the same time are not checked.
The message model handles a bank request in one step and leaves the pipeline
timing to the bank pipeline model, and it models one side only, because the
two sides share nothing but the controller port. The bank pipeline model
leaves out up credits, the relay and request credits, and it has no atomic or
flush, which the bank handles like a load. Neither model has the write
pending state: a full line's write is queued at its last merge, so the
deferred-write pass and its reservation of the ``up`` port are not covered.
ECC, poison and the error injection opcodes are not modelled. With more requests, tokens or fill
entries either model runs longer than five minutes, so the sizes above are
the largest that fit.

9. Running
==========

The make include ``model/model.mk`` provides the target ``model``. It
generates each checker with rumur, compiles it with ``cc -O2 -mcx16`` and
runs it. The target fails on any error or deadlock and prints the end of the
trace. Its output is placed in ``build/model``, and rumur must already be
installed.
