Control path and memories
=========================

The control path takes a hit from edge agreement at stage 8 and returns its row at the intersection port. On the
way it looks the lattice up in the tags, reads one row from the cache banks, and aligns the row into a beat. On a
miss it sends one L1 request, writes the returned lines into staging, starts the decoder, and replays the waiting
hits once the decoder has written the lattice into the cache. This page describes each unit as we built it. The
ports at the block's edge are specified in the interface document.

A hit leaves edge agreement at the end of cycle 8. The tag stage takes two cycles, 9 and 10, so a cached hit
enters the read path register at the edge that ends cycle 10, its bank read is issued at the end of cycle 12, and
its beat is in the output register from the end of cycle 17. The testbench measures 17 cycles from acceptance to
transfer, one inside the 18-cycle bound.

Tag stage (``kl_tags``)
-----------------------

The 32 slot tags live in flops. A tag is the subtriangle index, the depth and the three agreed edge levels, and
each slot has a state (invalid, filling or valid), a drop flag and a lock count. The stage is split in two so that
the wide compare and the state update each get a cycle of their own. In the first cycle the hit from edge
agreement is compared against all 32 tags at once, and the probe register takes the hit with its match vector,
kept as four 8-bit quarters per slot. In the second cycle the match vector meets the slot states. A hit on a valid
slot goes on to the
read path with its slot, row, depth, hit tag and subtriangle. A hit on a filling slot joins the miss queue and
sends nothing. A miss takes a victim, marks it filling, parks the hit in the miss queue and sends one L1 request
for line ``{BLOCK_BASE, 2'b00} + 2 * subtri``, taken from the hit's own copy of the base, with the slot number as
id. The line address is added in carry-select blocks, with the upper base bits plus one prepared in the probe
register.

Both halves advance together and only when the front end runs, so exactly one hit is placed per cycle, as before.
Tags change only where a miss claims a victim, and that happens at the same edge as the next hit enters the probe
register. The claimed slot's match is therefore taken from a comparison of the two hits' keys instead of from
its old tag. For example, of two back-to-back hits on a new subtriangle, the second one joins the slot that the
first one has just claimed. Slot states need no such care, since the lookup reads them in the second cycle, after
the update of the hit ahead.

The victim is the least recently used slot that is neither filling nor locked. Recency is kept as
a 32 by 32 matrix, of which only the 496 bits above the diagonal are stored. The touched slot (the hit slot or the
victim) becomes the most recently used at each edge, and the victim is found in the second cycle from the stored
matrix and a registered free flag per slot, in parallel with the lookup. The free flags and a flag for slots that
a lookup can find are kept as registers beside the states they follow from, which keeps the lock counters' carry
chains off the victim path. A slot touched at an edge always has a lock count above zero after it, since a bank
read issued at the same edge belongs to a hit that already counted, so it is never free in the next cycle and its
move to most recently used cannot change the next victim.

Every hit counts up the lock of its slot in the tag stage, whether it goes on to the read path or waits in the
miss queue, and counts it down in the cycle after its bank read is issued, so a slot is never refilled under a hit
that still has to read it. The read path's report of an issued read depends on its own freeze copy, so the tag
stage registers it first and holds it through a freeze. A slot whose fill completes turns valid, or invalid when
its drop flag is set.

The front end may only move a hit into the probe register when the tag stage can place it, so ``front_hold`` is a
register that is raised one cycle ahead for any of the reasons below. A hit in the tag stage is therefore never
lost, at the cost of some idle cycles near the limits.

.. list-table:: Reasons for ``front_hold`` in the next cycle
   :header-rows: 1

   * - Condition
     - Why
   * - a replay will be in the resume register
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
applied when it leaves the probe register. Valid slots turn invalid, and filling slots get their drop flag, so they
still serve the hits already waiting and are then discarded. The tag stage reports the token to the register port
with ``inv_apply`` one cycle later, from a register, and the register port then acknowledges the access. That
register is loaded at every edge, frozen or not, and is high for exactly one cycle for each applied token. It
belongs to the register port's side of the freeze, because a report held through a freeze would be taken again.

The tag stage and the miss queue are reset from a local register that follows ``rst_n`` one cycle later, so the
block-wide reset net drives a single flop here. ``front_hold`` is high in reset, so the front end waits for that
extra cycle. The tags do not hold the block base, so a hit that
brings a base other than the previous hit's empties the tags, but not the edge table, before its lookup. Every row
is then decoded from its own hit's base, and each key misses once after a base change.

Miss queue (``kl_miss_queue``)
------------------------------

The miss queue holds the hits that wait for a fill, as a pool of 32 entries of slot, row and hit tag. When a fill
completes, every entry of that slot is marked ready, and ready entries leave one a cycle, lowest entry first,
through the queue's replay register and then the tag stage's resume register into the read path register, which
takes them ahead of any new hit. The resume register also holds the slot decoded, and the read path register reads
the depth and subtriangle back from the slot's tag with it. A hit that joins a slot in the very cycle its fill
completes is parked already ready.

The entry that the next parked hit takes and the entry that the next replay takes are both registers, chosen a
cycle ahead as the lowest free and the lowest ready entry, and moved on to the next lowest when they are used. The
chosen free entry takes the fields of the tag stage's hit in every cycle, and only its valid and ready flags depend
on whether the hit parks. An entry freed or made ready at an edge is seen one cycle later.

Every filling slot has at least one waiting hit, so 32 entries cover one waiting hit on each of the 32 slots. More
hits on the same slots hold the front end until replays free entries. The tag stage holds at 31 entries in use,
so the queue never overflows.

L1 port (``kl_l1_port``)
------------------------

Requests from the tag stage wait in a four-entry queue and leave through the request register. The register loads
only while it is empty and its valid flop clears on ``l1_req_ready``, so a request stays on the pins until taken
and is never repeated. ``l1_req_ready`` arrives late in the cycle and reaches only that flop and the credit flop.
A taken request leaves one idle cycle before the next one, so requests go out at most every other cycle, which
matches L1 returning one line a cycle and two lines a request. The queue, the request register and the credit
count in the tag stage are outside the freeze, and so are the depth and edges kept for each id, which the same
request writes. Each taken request returns a credit one cycle later.

Returned lines land in a two-entry skid with a registered ``l1_rsp_ready``, which is low only when the skid will
be full. Each free entry samples the return pins in every cycle and a transfer only marks the entry as taken, so
``l1_rsp_valid`` never drives the 512 data flops. The head line is written across the eight staging banks at line
address ``{2'b00, id, last}``. When the second line of an id is written, the id joins a 32-entry start queue. The
queue head moves into a register of its own, and from there the decoder is started for that slot with the depth and
agreed edges that the port kept per id since the request.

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
number of words (one to four). Each bank then gets its read enable, and all words of the row are read at once.
For example, row 26 starts at value 351, which is value 10 of word 31, and spans words 31 to 34 in banks 7, 0, 1
and 2. Stage 9 registers the first word, and each bank's address is formed from it in the read cycle, so that the
tag stage's row only passes the table on its way to stage 9.

Each bank returns into a two-entry capture beside it, outside the freeze. A read issued in the last cycle before
a freeze returns in the first frozen cycle and takes the second entry, and the row bus drains the entries in the
order the reads were issued once the freeze ends. The bank enables are off while frozen, so no third read can
arrive. The two entries are a head and a tail. The row bus is wired straight to the heads, a pop moves each tail
into its head, and a returning read goes to the head when that is empty or being emptied, else to the tail. Each
bank has eight copies of the flag that selects the tail, one per 16 bits, so no select crosses the cache row.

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

The row bus crosses the cache row in a cycle of its own. Stage 12 registers the eight bank words as they come
from the capture heads, with no logic on the way. Stage 13 rotates them by the row's first bank and keeps the
first four, in word order, and stage 14 shifts them by the row's first value, clears the values at and past the
row's count and adds the header of the row beat. The cache decodes the selects at stage 10, well ahead of the row
bus: the first bank and the first value one-hot, and a flag per value that keeps it. Stage 13 uses 16 copies of
the first bank, one per quarter of an output word, and stage 14 a register per output value that holds its
one-hot select with the keep flag folded in, so each select drives at most 31 bits and stage 14 is a plain AND-OR.

The output register loads straight from ``isect_ready`` with the enable ``!isect_valid || isect_ready``. It sits
behind 18 clock gates of its own, so ``isect_ready`` drives 18 gate enables and a few flags rather than 414 data
multiplexers. A two-entry skid beside it takes the beats that arrive while the output is stalled, so the port
never repeats or drops a beat. A beat always enters the skid entry under the write pointer, and the pointer only
moves on when the output register does not take the beat at once, so the skid's data enables never depend on
``isect_ready``.

The freeze register is set from the skid's next state: it is high after every edge at which the skid holds a
beat. When ``isect_ready`` is low at an edge, the output register keeps its beat and the beat arriving from stage
14 enters the skid, so the freeze rises at that edge, and in the next cycle every pipeline register and SRAM
enable of the block holds. When ``isect_ready`` rises again, the output register takes the skid's beat, the
freeze falls at the same edge and the pipeline moves on in the next cycle. With ``isect_ready`` high the skid
stays empty, so the pipeline never freezes and a beat leaves every cycle. The second skid entry is spare. For
example, when ``isect_ready`` drops in a stream of cached hits, one beat enters the skid at the first edge that
sees it low, and the pipeline holds from the next edge on.

Eight copies of the register, one per region, are kept as separate flops. ``isect_ready`` reaches them within
its own cycle, after the 285 ps outside, and each copy then has a whole cycle to reach its region's clock gates.
The copies take no reset, since their input is low from the second edge of a reset.
Stages 12, 13 and 14 and the output side of the packer hold on four more copies of their own.

The packer and the cache each reset from a local register that follows the block's reset one cycle later, so the
reset net drives a single flop in each. Only ``isect_valid`` takes the block's reset directly, since it drives a
port. No row can reach either unit within a cycle of a reset ending.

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
return skid, a dropping slot or a replay is never seen, if an isolated cached hit takes more than nine cycles
from the tag stage to its transfer, if a cache write waits more than two unfrozen cycles, or if a decoder-side transfer
happens in a frozen cycle. ``tests/units/tb_control_xcheck.sv`` runs the same units in the four-state simulator
and fails if any control output is unknown after reset, idle or with misses in flight.
