Control path and memories
=========================

The control path takes a hit from edge agreement at stage 8 and returns its row at the intersection port. On the
way it looks the lattice up in the tags, reads one row from the cache banks, and aligns the row into a beat. On a
miss it sends one L1 request, writes the returned lines into staging, starts the decoder, and replays the waiting
hits once the decoder has written the lattice into the cache. This page describes each unit as we built it. The
ports at the block's edge are specified in the interface document.

A cached hit is taken by the tag stage at the edge that ends cycle 8, its bank read is issued at the end of cycle
10, and its beat is in the output register from the end of cycle 14. With ``isect_ready`` high it is transferred
at the end of cycle 15, three cycles inside the 18-cycle bound.

Tag stage (``kl_tags``)
-----------------------

The 32 slot tags live in flops. A tag is the subtriangle index, the depth and the three agreed edge levels, and
each slot has a state (invalid, filling or valid), a drop flag and a lock count. Every cycle the hit
from edge agreement is compared against all 32 tags at once. A hit on a valid slot goes on to the read path with
its slot, row, depth, hit tag and subtriangle. A hit on a filling slot joins the miss queue and sends nothing. A
miss takes a victim, marks it filling, parks the hit in the miss queue and sends one L1 request for line
``{BLOCK_BASE, 2'b00} + 2 * subtri``, taken from the hit's own copy of the base, with the slot number as id.

The victim is the least recently used slot that is neither filling nor locked. Recency is kept as
a 32 by 32 matrix, of which only the 496 bits above the diagonal are stored. The touched slot (the hit slot or the
victim) becomes the most recently used at each edge, and the victim is found in the same cycle from the stored
matrix and the free flags, in parallel with the compare. Every hit counts up the lock of its slot in the tag
stage, whether it goes on to the read path or waits in the miss queue, and counts it down when its bank read is
issued, so a slot is never refilled under a hit that still has to read it. A slot whose fill completes turns
valid, or invalid when its drop flag is set.

The front end may only move a hit into stage 8 when the tag stage can place it, so ``front_hold`` is a register
that is raised one cycle ahead for any of the reasons below. A hit in stage 8 is therefore never lost, at the
cost of some idle cycles near the limits.

.. list-table:: Reasons for ``front_hold`` in the next cycle
   :header-rows: 1

   * - Condition
     - Why
   * - a replay is due
     - replays take the read path ahead of new hits
   * - fewer than two free slots
     - this cycle may take one of them
   * - 31 or more of the 32 miss queue entries in use
     - this cycle may park one more hit
   * - 4 or more of the 5 request credits in use
     - the request queue and request register hold five requests
   * - a forced cache write is due
     - the read path holds for that cycle

An invalidation arrives as a token in place of a hit (``ea_inv``), in the order in which hits were accepted, and is
applied when it leaves the edge agreement register. Valid slots turn invalid, and filling slots get their drop flag,
so they still serve the hits already waiting and are then discarded. The tag stage reports the token to the register
port with ``inv_apply``, which then acknowledges the access. The tags do not hold the block base, so a hit that
brings a base other than the previous hit's is handled as if an invalidation were applied just before it. Software
writes ``INVALIDATE`` after ``BLOCK_BASE`` anyway, so this only matters for the hits between the two writes, which
then get lattices decoded from their own base rather than stale ones.

Miss queue (``kl_miss_queue``)
------------------------------

The miss queue holds the hits that wait for a fill, as a pool of 32 entries of slot, row and hit tag. The depth
and subtriangle come back from the slot's tag on replay. When a fill completes, every entry of that slot is marked
ready, and ready entries leave one a cycle, lowest entry first, through a replay register into the stage 8
register. A hit that joins a slot in the very cycle its fill completes is parked already ready.

Every filling slot has at least one waiting hit, so 32 entries cover one waiting hit on each of the 32 slots. More
hits on the same slots hold the front end until replays free entries. The tag stage holds at 31 entries in use,
so the queue never overflows.

L1 port (``kl_l1_port``)
------------------------

Requests from the tag stage wait in a four-entry queue and leave through the request register, whose load enable
is ``!l1_req_valid || l1_req_ready``, so a request stays on the pins until taken and is never repeated. The
queue, the request register and the credit count in the tag stage are outside the freeze. Each taken request
returns a credit one cycle later.

Returned lines land in a two-entry skid with a registered ``l1_rsp_ready``, which is low only when the skid will
be full. The head line is written across the eight staging banks at line address ``{2'b00, id, last}``. When the
second line of an id is written, the id joins a 32-entry start queue, and the decoder is started for that slot
with the depth and agreed edges that the port kept per id since the request.

Staging (``kl_staging``)
------------------------

Eight 256x64 SRAMs form one store of 512-bit lines, bank ``b`` holding bits ``64b+63:64b``. L1 writes and
decoder reads share the single port. When both ask in the same cycle, the one that lost the last such conflict
wins, so neither side can starve. A read is accepted only when the two-entry capture behind the banks has room for
its data, counting a read still in the SRAM. The capture is outside the freeze, and the SRAM enables are off while
``freeze[2]`` is high.

Cache (``kl_cache``, ``kl_cache_bank``)
---------------------------------------

The eight 256x128 banks hold 32 slots of 64 words. Word ``w`` of slot ``s`` is in bank ``w mod 8`` at address
``8s + w div 8``, and a word holds 11 values of 11 bits (value ``j`` at bits ``11j+10:11j``). Stage 9 looks up
the row's first value index ``R(R+1)/2`` in a small table, giving the first word, the first value in it and the
number of words (one to four). Each bank then gets its read enable and address, and all words of the row are read
at once. For example, row 26 starts at value 351, which is value 10 of word 31, and spans words 31 to 34 in banks
7, 0, 1 and 2.

Each bank returns into a two-entry capture beside it, outside the freeze. A read issued in the last cycle before
a freeze returns in the first frozen cycle and takes the second entry, and the row bus drains the entries in the
order the reads were issued once the freeze ends. The bank enables are off while frozen, so no third read can
arrive.

A decoder write brings up to eight consecutive words, each for its own bank: data position ``j`` goes to bank
``j``, at line ``cw_line``, or at ``cw_line + 1`` for positions below ``cw_split``. The decoder's output register
serves as the write buffer, since the transfer stays on the port until ``cw_ready``, and the cache only keeps a
mask of the banks already written. Reads win: a bank that the read path uses in a cycle is not written in it. A
transfer that has lost a bank for two cycles writes all its remaining banks in the next cycle, and the read path
holds for that one cycle (the tag stage learns it a cycle ahead through ``front_hold``). A long run of cached hits
on one row therefore delays each transfer by at most two cycles. The fill is reported to the tag stage only when
its last transfer is in the banks, so a replay never reads a word that is not yet written.

Packer (``kl_packer``)
----------------------

Stage 12 rotates the eight bank words by the row's first bank and registers the first four, in word order. Stage
13 shifts them by the row's first value in four binary steps, clears the values at and past the row's count, and
adds the header of the row beat. The output register and a one-entry skid load straight from ``isect_ready``, so
the port never repeats or drops a beat.

The freeze register is set from the skid's next state. It is high in the cycle after a beat enters the skid, and
in that cycle every pipeline register and SRAM enable of the block holds. Eight copies of the register, one per
region, are kept as separate flops so that each can sit near its region's clock gates.

.. list-table:: Freeze regions
   :header-rows: 1

   * - Copy
     - Region
   * - ``freeze[0]``
     - footprint and edge agreement
   * - ``freeze[1]``
     - tags and miss queue
   * - ``freeze[2]``
     - L1 port staging side, staging SRAM enables
   * - ``freeze[3]``
     - decoder core
   * - ``freeze[4]``, ``freeze[5]``
     - lanes, lower and upper half
   * - ``freeze[6]``
     - cache banks 0 to 3 and the read path
   * - ``freeze[7]``
     - cache banks 4 to 7, row bus and packer pipeline

Handshakes between two frozen units (decoder start, staging reads and responses, cache writes) carry no transfer
in a frozen cycle, because our side drives its valid or ready low while frozen.

SRAM wrappers and models
------------------------

``kl_sram_256x128`` and ``kl_sram_256x64`` each hold one kit macro (``fakeram_256x128``, ``fakeram_256x64``)
behind the ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. The simulation models in
``tb/models`` have the macros' pins. A write replaces the addressed word. Read data is registered, and it is
unknown after a cycle with ``ce_in`` low and after a write, so the design never relies on either. An unknown
enable, or an unknown address or write enable on an enabled cycle, spoils the whole array.

Unit test
---------

``tests/units/run_control.sh`` builds a harness of these units in the simulator, with models of edge agreement,
L1 and the decoder. L1 lines carry their own address and a content generation, and the decoder model derives
every value from them, so a row from the wrong slot, line, base or generation is caught. Every hit must leave
exactly once with the expected beat, through phases of cached streams, random port stalls, cache thrashing,
invalidations, base changes and resets in mid-traffic. The run fails if a forced write, a full capture, a full
return skid, a dropping slot or a replay is never seen, if an isolated cached hit takes more than seven cycles
from stage 8 to its transfer, if a cache write waits more than two unfrozen cycles, or if a decoder-side transfer
happens in a frozen cycle. ``tests/units/tb_control_xcheck.sv`` runs the same units in the four-state simulator
and fails if any control output is unknown after reset, idle or with misses in flight.
