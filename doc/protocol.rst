Miss and replay protocol
========================

A hit that misses in the cache sets off a chain of messages between the tag stage, the miss queue, the L1 port,
staging, the decoder and the cache banks, and ends with a replay of the hit. Several hits can be in this chain at
once, on the same slot or on different ones, and L1 answers requests out of order. The tag stage and edge agreement
both read a table and write it back a cycle later, while the front end can hold or freeze at any time. This page
states the protocol and the pipeline rules that keep every row right, and what we checked them with.

Two Murphi models in ``model/murphi`` check it. ``protocol.m`` models the messages, each of which may happen at any
time its receiver allows, so it covers every arbitration and latency. ``pipeline.m`` models the tag and
edge-agreement stages cycle by cycle, register by register, with the stalls and bypasses of :doc:`plan` and no
others. Both were written while the control-path RTL was being written, and what they found changed it (see the
decisions at the end).

Slots and locks
---------------

Each of the 32 slots has a state, a drop flag and a lock count. The tag is the subtriangle, the depth and the three
agreed edge levels. Slot ``s`` is also the L1 id of its fill, and its staging lines are ``{s, 0}`` and ``{s, 1}``.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Found by a lookup
     - Can be a victim
   * - invalid
     - holds nothing that a new hit may use
     - no
     - when the count is 0
   * - filling
     - an L1 request or a decode is under way
     - when the drop flag is low
     - no
   * - valid
     - the lattice is in the banks
     - when the drop flag is low
     - when the count is 0

The count is the number of hits that will still read the slot. A hit adds one in the tag stage, whether it hits a
valid slot, joins a filling one or claims a victim. It takes one off when its bank read is issued, which for a
queued hit is after its replay. A slot with a count above zero is never a victim, even when it is invalid. The
victim is the least recently used slot that is free in this sense. Every filling slot has at least one waiting hit.

Messages
--------

Each message below has one receiver state in which it is expected. The models treat any other state as an error,
and the RTL must never produce one.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Expected when
     - Effect
   * - hit at the tag stage
     - edge agreement, tags
     - always
     - hit on a valid slot goes to the read path, hit on a filling slot joins the miss queue, a miss claims a
       victim and queues the hit
   * - L1 request, id ``s``
     - L1 port, L1
     - no request with id ``s`` is outstanding
     - L1 will return two lines for ``s``
   * - L1 line, id ``s``
     - L1, staging
     - slot ``s`` is filling and has received the lines before this one
     - the line is written to staging
   * - decoder start
     - L1 port, decoder
     - both lines of slot ``s`` are in staging
     - the decoder reads its block once
   * - cache write
     - decoder, banks
     - the slot is filling
     - words are written, the last transfer last
   * - fill complete
     - cache, tags
     - the last transfer of the fill is in the banks
     - every queued hit of the slot is ready, and the slot turns valid, or invalid when its drop flag is set
   * - replay
     - miss queue, stage 8 register
     - the slot is no longer filling
     - the hit goes down the read path
   * - bank read
     - read path, banks
     - the slot holds the hit's lattice
     - the row is read and the lock count drops by one

Order rules
~~~~~~~~~~~

* The two lines of one id come in order. Lines of different ids may interleave in any order.
* An id is outstanding only while its slot is filling, so an id is never reused before both of its lines have come
  back. This follows from the lock rule, since a filling slot is never a victim.
* A fill is reported complete only when its last transfer is in the banks, never when it enters a buffer.
* Replays take the read path ahead of new hits. A replay is in the replay register one cycle before it takes the
  stage 8 register, and ``front_hold`` stops the tag stage in that cycle.
* A hit that joins a slot in the cycle in which its fill completes is queued as ready.
* Rows of different hits leave in any order, as :doc:`interface` allows.

Invalidation and block base
---------------------------

An ``INVALIDATE`` write becomes a token that the hit port puts into the front end in place of a hit, behind the
records already in its skid. The token empties the edge table as it leaves stage 6 and the tags as it leaves the
edge agreement register. Valid slots turn invalid, filling slots get the drop flag, and the locks stay as they
are. A dropped fill still completes and serves the hits queued on it, and then the slot is invalid. Every hit ahead
of the token sees the old tables and every hit behind it sees empty ones, however long either is held.

The tags do not hold the block base, but every hit carries its own copy from acceptance. The tag stage keeps the
base of the last hit it took, and a hit that brings another base empties the tags as a token would, before its own
lookup. A row is therefore always decoded from the block at its own hit's base, also for hits accepted between a
``BLOCK_BASE`` write and the ``INVALIDATE`` that follows it.

Freeze and reset
----------------

A frozen cycle holds every register of the tags, the miss queue, the front end, staging, the decoder and the
banks, so it is a repeated state for all of them. Only the L1 request register, the L1 return skid and the hit port
skid go on. The request register must therefore clear on ``l1_req_ready`` in a frozen cycle as in any other, or L1
takes the same id twice. A lock is released only by a bank read that is actually issued, never in a frozen cycle.

``rst_n`` empties every slot, the miss queue, the skids and the front end, and drops every hit in flight. L1 is reset
with it and forgets its outstanding requests, as :doc:`interface` requires of the integration. A line for a request
from before the reset would otherwise reach a slot that is invalid or filling for another block.

Tag and edge-agreement pipeline
-------------------------------

The registers involved are the stage 6 register with its match vectors, the edge table, the stage 7 register
(``ea``), the tags and locks, the miss queue, the replay register, the stage 8 register (``s8``), the stage 9 bank
address register (``s9``) and ``front_hold``. In each cycle that is not frozen:

1. The hit in ``s9`` issues its bank read and releases its lock.
2. A completed fill marks its queued hits ready. The lowest ready entry moves to the replay register.
3. ``s8`` takes the replay register if it holds a replay. Otherwise, when ``front_hold`` is low, the tag stage
   compares the hit in ``ea`` with every tag and places it (``s8`` for a valid slot, the miss queue otherwise) or
   applies a token.
4. When ``front_hold`` is low, edge agreement takes the hit in stage 6, reads the levels of its matched entries,
   writes its own level back at this edge and loads ``ea``. In the same edge the hit behind it enters stage 6 with
   its match vectors, searched in the table as it is before the edge. The one entry written at that edge is matched
   by comparing the hit's index with the writing hit's index instead, and a token leaving stage 6 clears the vectors
   behind it. The vectors load only when the front end advances, and the table changes only then, so a held hit
   keeps correct vectors.
5. ``front_hold`` is raised for the next cycle when a replay is in the replay register, or when the tag stage might
   otherwise be left with no free slot or no free queue entry.

The RTL raises ``front_hold`` when fewer than two slots are free or fewer than two queue entries are free in this
cycle, which leaves room for the hit the tag stage may place in this cycle. The pipeline model holds only when the
next cycle truly has no room, and checks in every cycle that the RTL's rule is never looser. The RTL's other reasons
(request credits and a forced cache write) only add cycles of holding, so every RTL behavior is one of the model's.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Each accepted hit gets exactly one row.
     - A count of hits in flight must equal the hits held in the pipeline, the miss queue and the read path in
       every state. A hit leaves only through its bank read.
   * - A row's data comes from the lattice of its key.
     - The bank words of a slot carry the key and base of the fetch that filled them. Each bank read compares them
       with the hit's own key and base. Words from an unfinished or mixed fetch fail.
   * - No slot is evicted while locked or filling.
     - The lock count must equal the hits that will still read the slot, and a victim must be free.
   * - No id is reused while outstanding.
     - L1 fails on a request for an outstanding id. An outstanding id must belong to a filling slot.
   * - Order.
     - Edge agreement is compared in every cycle with the specification's table updated in acceptance order. Lines
       out of order, completions, replays and cache writes in an unexpected state fail. At most one slot matches a
       key, and the edge table holds a subtriangle at most once.
   * - No deadlock.
     - From every state, a state with no hit in flight must be reachable (Rumur's ``liveness``). The verifiers are
       also built with stuck-state detection.

Sizes checked and what the models leave out
-------------------------------------------

The sizes are the smallest at which requests collide: more keys than slots, two hits waiting on one slot, two
ids outstanding with interleaved lines, and two edge table entries. Times are for two threads. Every planted
fault below is found within a few seconds, and the whole of ``make model`` takes about eight minutes, most of it in
the three checked runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
   * - ``protocol``
     - 2 slots, 3 keys, 2 block bases, 2 miss queue entries, 2 reads in flight, 2-entry return skid, 1 hit in the
       front end, 2 words per lattice
     - 2,962,496
     - 137 s
   * - ``pipeline``
     - 2 slots, 2 subtriangles, depths 0 and 1, one neighbor edge, 2 edge table entries, 2 miss queue entries
     - 594,826
     - 76 s
   * - ``pipeline_three_subtris``
     - as ``pipeline`` with 3 subtriangles and 1 miss queue entry, so that the edge table replaces entries
     - 345,506
     - 142 s

The models leave out the following. The front end before stage 6 is a single entry in ``protocol.m`` and an input
in ``pipeline.m``. Only one of the three edges is modelled, as one neighbor lookup next to the own-index lookup, so
the three lookups of one hit never meet in one entry. The L1 request queue and its credits, the decoder's four
contexts (two slots never need more) and the staging port arbitration are abstracted to messages that may happen in
any order. A lattice is two words, the first and the last, and the forced cache write is not modelled. Fills in
``pipeline.m`` may complete in any cycle after the claim. The register port's handshake is a single event that
changes the base, sends a token, or both. ``protocol.m`` allows one ``rst_n`` per run, after which the block starts
from its reset state again, so that the liveness check cannot reach its goal through a reset. The LRU order is left
free, so a victim is any free slot. Results and ranges of values (rows, depths above 1, displacement values) are
left to the testbench.

``pipeline.m`` models the tag stage of the first RTL, one cycle from the edge-agreement output to the slot state.
Timing closure split it into a probe register with the 32 key compares and a lookup a cycle later, with a forward
for a slot claimed at the same edge. The model has not been brought up to that split, so the forward is covered by
the testbench's protocol and stall runs and the unit harness of the control path, not by the model check.

Planted faults
--------------

Each model has a constant ``BUG`` that brings back one known-bad rule. ``make model`` runs every fault and fails
unless the model reports it with the error given.

.. list-table::
   :header-rows: 1

   * - Model, fault
     - Rule brought back
     - Reported as
   * - protocol 1
     - invalidation applied at the tag stage when it is next free, not in acceptance order, and no base check
     - row data from another lattice
   * - protocol 2
     - L1 request register frozen with the pipeline
     - L1 id reused while outstanding
   * - protocol 3
     - L1 keeps outstanding requests across ``rst_n``
     - an outstanding L1 id belongs to a filling slot
   * - protocol 4
     - fill reported complete when the last word enters the write buffer
     - row read from stale or unwritten words
   * - protocol 5
     - an invalid slot is a victim even while hits wait on it
     - a slot is locked by exactly the hits that wait on it
   * - protocol 6
     - hits on a valid slot do not lock it
     - replay of a hit whose slot is still filling
   * - protocol 7
     - no base check at the tag stage
     - row data from another lattice
   * - pipeline 1
     - the early search does not bypass the write at the same edge
     - one edge table entry per subtriangle
   * - pipeline 2
     - ``front_hold`` judged on this cycle's room without a margin
     - tag stage runs with the miss queue full
   * - pipeline 3
     - a hit joining in the completion cycle is queued as not ready
     - a hit queued on a filled slot is ready for replay
   * - pipeline 4
     - ``front_hold`` ignores the replay register
     - a replay and a new hit both take the stage 8 register
   * - pipeline 5
     - a lock released in a frozen cycle
     - lock count underflow
   * - pipeline 6
     - a token does not clear the match vectors of the hit behind it
     - agreed level differs from the acceptance-order result

Counterexamples and their tests
-------------------------------

Every counterexample that the models found is a directed test of the top-level testbench. Each is written below
as a sequence at the ports. Unless stated, neighbors are ``0xFFFFF`` and ``isect_ready`` is high.

1. Invalidation out of order (protocol 1, found in the first version of the plan). Send hit A on subtriangle 5 at
   depth 2 with ``BLOCK_BASE`` = B0. Hold ``isect_ready`` low so that A stays in the front end. Write
   ``BLOCK_BASE`` = B1, which completes during the freeze, start the ``INVALIDATE`` write, and release
   ``isect_ready`` while it is in flight. A misses and fetches block 5 at B0. After
   A's row, send hit C on subtriangle 5 at depth 2. C's row must be decoded from block 5 at B1. With the
   invalidation applied at the next advance of the tag stage, C hit A's lattice and returned B0 data.
2. Base change without invalidation (protocol 7). Send A on subtriangle 5 with base B0 and wait for its row. Write
   ``BLOCK_BASE`` = B1 only, then send C on subtriangle 5 at the same depth. C's row must come from B1.
3. Request during a freeze (protocol 2, the design review's case on repeated requests). Send a miss and drop
   ``isect_ready`` so that the freeze starts while ``l1_req_valid`` is high, with ``l1_req_ready`` high for ten
   cycles. L1 must see the id exactly once.
4. Reset with a request outstanding (protocol 3). Send a miss, let L1 take the request, then pulse ``rst_n`` alone
   for 16 cycles before L1 answers. After the release, send misses on other subtriangles so that id 0 is used
   again. No line of the old request may come back, and the new rows must be right.
5. Last word still in the write path (protocol 4). Send a miss on subtriangle 7 at depth 5, row 32, whose values
   lie in the last words of the lattice (words 48 to 50, banks 0 to 2). While it fills, send a stream of cached
   hits on row 32 of another depth-5 lattice, which reads banks 0 to 2 every cycle and delays the last transfer.
   The replayed row must be right.
6. Invalidated slot with a waiting hit (protocol 5). Make every slot but one filling, with L1 holding its returns.
   Send hit A on a cached subtriangle S, then ``INVALIDATE``, then a hit on a new subtriangle T, back to back. A's
   bank read is still to come when T needs a victim, and the only slot not filling is S's. T must wait for it, and
   both rows must be right.
7. Direct hit not locking (protocol 6). As test 6 without the invalidation. Hit A on cached S is followed at once
   by a miss on T while every other slot is filling. T must not take S's slot before A's bank read.
8. Back-to-back hits on one new subtriangle (pipeline 1). Send two hits on subtriangle 9, at depths 3 and 1, in
   consecutive cycles, and repeat with ``isect_ready`` dropped for one cycle in each of the following five cycles.
   Then send 31 hits on other subtriangles and a hit at depth 5 whose neighbor 0 is subtriangle 9. Subtriangle 9
   must have left the table, so edge 0 agrees at level 5. With a duplicate entry it stayed, at level 1.
9. Token followed at once by a neighbor (pipeline 6). With ``isect_ready`` low, send hit X on subtriangle 9 at
   depth 1, start an ``INVALIDATE`` write and wait until ``clk`` has seen it (16 ``clk`` cycles), then send hit Y
   at depth 4 whose neighbor 0 is subtriangle 9, and raise ``isect_ready``. X, the token and Y then follow each
   other in consecutive cycles. The table is empty for Y, so its edge 0 agrees at level 4.
10. Miss queue filling up (pipeline 2). Invalidate, then send a run of back-to-back hits on one new subtriangle,
    longer than the miss queue, with L1 holding its return. Every hit must return exactly one row after L1
    answers.
11. Join in the completion cycle (pipeline 3). Send a miss on subtriangle 4, and a second hit on subtriangle 4
    after a gap of N cycles, for every N from 0 to the fill's latency plus four, with L1 answering after a fixed
    delay. Both rows must return for every N.
12. Replay against a new hit (pipeline 4). Send a miss on subtriangle 4 and, while it fills, a run of cached hits
    on another lattice that lasts past the fill's completion. Every row must return once.
13. Freeze over a pending bank read (pipeline 5). Send a cached hit followed by misses on new subtriangles until
    every slot but the cached one is filling, and drop ``isect_ready`` in each cycle of the cached hit's path in
    turn. The cached hit's slot must not be claimed before its read, and every row must be right.

Decisions
---------

The models forced the following choices, which the RTL follows.

* An invalidation is a token in the hit order, not a pulse applied when the tag stage is next free. The first
  version lost the data of test 1.
* The tag stage checks the hit's base against the last hit's, since the tags do not hold the base.
* Every hit locks its slot until its bank read, direct hits included. Relying on the fill's latency to protect a
  direct read would tie correctness to L1 timing.
* An invalid slot with waiting hits is not free. Invalid does not mean free.
* A dropped fill turns the slot invalid as it completes. The hits queued on it still replay from it.
* A hit that joins in the completion cycle is queued as ready. Otherwise it waits for a completion that never
  comes.
* ``front_hold`` is a register and covers a due replay, the last free slot and the last free queue entry. A full
  miss queue holds the front end, which the plan did not state.
* Allocation leaves a request pending for its slot, and the L1 port sends pending requests in any order. The tag
  stage never waits for the request register.
* Edge agreement searches a cycle early and corrects the one entry written at the last advance. The record of that
  write is held while the front end holds.

Running
-------

``make model`` builds each model with Rumur, compiles the verifier with ``-O2 -mcx16``, and runs the checked sizes
and every planted fault, each within five minutes. It installs the Debian package ``rumur`` when it is missing and
can, and fails if it is still missing or if any run fails. It is not part of CI. ``MODEL_THREADS`` (default 2) sets
the verifier's threads, and the logs with any error trace are in ``build/model``.
