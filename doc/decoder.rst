Decoder
=======

The decoder rebuilds a lattice from its compressed block and writes it, eleven values a word, into the cache slot
that the miss allocated. It is ``kl_decoder`` with ``LANES`` copies of ``kl_lane``. Work on a lattice passes through
two kinds of context. A pre-decode context reads line 0 of the block from staging and holds it while the
pre-decoder builds levels 1 to 3. A lane context then takes the lattice, reads line 1 of the block, and streams
the level-4 and level-5 vertices through the lanes in fixed chunks of 4 x ``LANES`` vertices. The packer turns the
results into cache words as they arrive.

The plan describes four contexts that each hold a block and a level buffer. We split them by job instead: three
pre-decode contexts (four above 17 lanes) with line 0 of the block and the level-0 to level-3 values, and two lane
contexts with the level-4 buffer and the residuals of levels 4 and 5. A lane context is busy only while its lattice
is in the lanes, so two of them keep the lanes fed, and the lanes read from a two-way choice instead of a four-way
one. Each line of a block is still read from staging once, so a lattice costs two staging reads.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``kl_decoder``
     - lane context state, chunk scheduler, pipeline record, broadcast drivers, packer choice, hold and tail
       stores, pack register, cache port register and skid
   * - ``kl_dec_pre``
     - pre-decode contexts, the staging read port, the pre-decoder with its two threads, offer of finished
       lattices
   * - ``kl_dec_context``
     - one lane context: level-4 buffer (153 values), residuals of levels 4 and 5, the six residual terms
   * - ``kl_dec_gather``
     - parents and residual code of one chunk for every lane slot
   * - ``kl_lane``
     - term pick and first reduction of each vertex's sum, broadcast register in the lane's channel, four vertex
       units, result register
   * - ``kl_dec_pack``
     - one cache transfer of up to eight consecutive words, and the next contents of the hold store
   * - ``kl_dec_vertex``
     - one vertex unit, the 12-bit prefix adder of the two rows
   * - ``kl_dec_plan_pkg``
     - constant functions that give every static table below from ``LANES``

Every table (which vertex a lane slot computes in which chunk, where its parents sit, which chunk writes which
buffer entry, which words a chunk finishes) is a constant function of ``LANES`` in ``kl_dec_plan_pkg``. The RTL
is therefore written once for every setting from 6 to 20, and the cycle model computes the same tables in Python.

Work split
----------

A depth-5 lattice has 561 values: 3 anchors, 42 new vertices in levels 1 to 3, 108 in level 4 and 408 in level 5.
The pre-decoder builds levels 1 to 3. The lanes take the rest as one stream per lattice: the level-4 new vertices
in row-major order, then the level-5 new vertices in row-major order. The stream is cut into chunks of
4 x ``LANES`` vertices, and lane slot s of chunk c computes stream vertex c x 4 x ``LANES`` + s.

The pre-decoder also builds the first level-4 vertices. It always takes the 9 of rows 1 to 4, whose level-5
children open the level-5 part of the stream, so the first level-5 vertices in the lanes need only pre-decoded
parents and the second chunk does not wait for the first. When the stream is 10 to 12 vertices longer than a whole
number of chunks, it takes those instead, so that the stream ends on a chunk boundary. At 16 lanes the stream is
516 - 9 = 507 vertices, and the lanes need 8 chunks, one lattice every 8 cycles.

.. list-table:: Chunks per depth-5 lattice
   :header-rows: 1

   * - ``LANES``
     - chunk
     - level-4 vertices in the pre-decoder
     - chunks
     - pre-decoder steps
   * - 6
     - 24
     - 12
     - 21
     - 8
   * - 8
     - 32
     - 9
     - 16
     - 7
   * - 12
     - 48
     - 9
     - 11
     - 7
   * - 14
     - 56
     - 12
     - 9
     - 8
   * - 16
     - 64
     - 9
     - 8
     - 7
   * - 18
     - 72
     - 12
     - 7
     - 7 (ten units)
   * - 20
     - 80
     - 9
     - 7
     - 6 (ten units)

A chunk's vertices need parents from earlier chunks only. The tables give, for every chunk, the latest chunk whose
results it reads. At 16 lanes chunk 0 holds level-4 vertices only and chunk 1 the other 35 level-4 vertices and
the first 29 level-5 vertices. Neither reads a lane result, chunks 2 to 4 depend on chunk 0 and chunks 5 to 7 on
chunk 1.

Pre-decoder
-----------

A started lattice takes a free pre-decode context, which reads line 0 from staging at ``{2'b00, slot, 1'b0}``.
Line 0 holds the anchors, the level settings, the residuals of levels 1 to 3 and the first 93 residuals of level 4.
Requests leave through a register. A lane context's request for line 1 that waits goes ahead of the pre-decode
contexts', and the request of a lane context loaded in the same cycle comes after them, so that the transfer stays
off the pre-decode contexts' read logic.
The answers come back in request order, and a queue of owners routes each to its context. Once its line is in,
the context waits for a pre-decoder thread.

The pre-decoder has eight vertex units (ten above 17 lanes) and two threads that take turns, one cycle each. A step
gathers the parents, residual, bias and shift of each of its vertices in one cycle and shifts the residual and the
bias there, since ``((r + bias) << shift)`` modulo 2^11 equals ``(r << shift) + (bias << shift)`` modulo 2^11. The
next cycle adds the two parents and the two shifted terms, so the thread's next step sees the results. The steps
are fixed: the vertices of levels 1 to 3 and the extra level-4 vertices, in order, eight a step, with a new step
wherever a vertex needs a result of the current one. At 16 lanes that is 7 steps of 3, 8, 8, 8, 8, 8 and 8
vertices, 14 cycles per lattice and thread. The step of the next cycle belongs to the other thread, whose state
does not change in the current cycle, so the stepping context and step are chosen a cycle ahead into a one-hot
register for each vertex unit. A finished context offers its values, residuals and level settings, oldest first,
to a free lane context. The offer is also chosen a cycle ahead, from the contexts that will be finished.

Line registers are loaded in every cycle in which the next staging answer is due, whether or not it comes, so
their enables come from flops. A context waiting for its line does not read the register yet, and the answer
overwrites it.

Lane contexts and the scheduler
-------------------------------

A lane context loads the lattice in one cycle and asks for line 1 of its block (the level-4 residuals from 93 on and
the level-5 residuals), unless the depth is below 4. The staging request register can take that read in the cycle
of the load, when no other read waits. It loads only while empty, so ``stg_rd_ready`` reaches only its valid bit
and the read queue, and reads leave at most every other cycle, which is four times the two reads a lattice needs.

Each buffer entry has a single writer, either the transfer (levels 0 to 3 and the extra level-4 values) or one slot
of one chunk, so the buffer has no write multiplexers. At load the context also takes the six residual terms
``((r + bias) << shift)`` modulo 2^11 for r = 0 to 3 of level 4 and r = 0 to 1 of level 5, which the pre-decode
context works out from its line 0 long before, and works out for each edge whether it drops the residual at level
4 and at level 5.

A chunk is ready when every chunk it depends on has written its results, when line 1 is in if it reads residuals
from there, and for the last chunk, when the tail store holds no earlier tail. At 16 lanes only chunk 0 runs without
line 1, so chunk 1 waits for line 1 and chunks 2 to 4 for chunk 0. Of the two lane contexts, the scheduler takes a
ready chunk that holds level-4 vertices first, and otherwise the older context. It decides from the state the
contexts will have after the current cycle and registers its choice as a one-hot select by context and chunk, with
a copy for each lane, so the gather's selects come from flops.

.. list-table:: Chunk pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - t - 1
     - scheduler picks the context and chunk, registered
   * - t
     - gather: each slot's parents and residual code by context and chunk, into the broadcast drivers in the middle
       channel; the issuing context's six terms into every lane's terms register
   * - t + 1
     - broadcast wires to the lanes' channels with the term pick and the first reduction, into the lanes'
       broadcast registers
   * - t + 2
     - lanes add the rows, into their result registers
   * - t + 3
     - level-4 results into the lane context's buffer; depth-5 chunks packed into the pack register
   * - t + 4
     - a chunk gathered now reads the new values; the pack register moves to the cache port register or skid

A result is thus usable as a parent four cycles after its chunk is gathered. The broadcast is registered twice,
once at the drivers in the middle channel and once in each lane's channel, so the long wires to the lanes have a
cycle of their own. The lane result register is the only stage on the way back.

For every lane slot the gather picks the two parents and a three-bit code. Codes 0 to 3 pick the level-4 term for
residual 0 to 3, codes 4 and 5 the level-5 term for residual 0 or 1, and code 7 means no residual term (a new vertex
on an edge whose agreed level is below the vertex's level). In the gather cycle the six terms of the issuing
context also go into every lane's own terms register, and on the way into the lane the code picks the term from
that register. ``(p0 + p1 + 2 x term + 1) >> 1`` modulo
2^11 equals the rounded average plus the term, so one row of full adders reduces the three operands to a sum row
and a carry row (23 bits a slot), which the lane's broadcast register takes. A vertex unit adds the two rows with a
12-bit prefix adder and keeps bits 11 to 1. Synthesis would map that sum as a ripple of full adders, which its
own wire estimate passes but placement does not, so the prefix nets carry a keep attribute.

Packing and the cache port
--------------------------

Words go out in increasing order, up to eight consecutive words a transfer. For a depth-5 lattice each chunk is
packed in the cycle its results arrive. The packer takes the chunk's results, the old vertices from the level-4
buffer and the values held from earlier chunks. Once a threshold of complete words is ready it sends up to eight of
them, and it keeps the rest in the context's hold store with the partly finished word. Words left over after the
last chunk are the tail. They move to the context's tail store with their slot number and go out in a later cycle
without a chunk's words to send, so the lane context is free for its next lattice as soon as its last chunk is
packed. The last chunk of the next lattice waits until the tail store is empty.

The threshold keeps the cache port from being busy in every cycle, so that a single refused cycle at the cache does
not cost a lane cycle. The tables pick the smallest threshold that leaves a free cycle with a tail of at most one
transfer, and send at once (threshold 1) where that already holds. At 16 lanes sending at once already takes 7
transfers for the 8 chunks of a lattice, with no tail, and the hold store keeps only the partly finished word.
Above 17 lanes no threshold leaves a free cycle, and the port is busy in every cycle.

.. list-table:: Depth-5 words per transfer at 16 lanes
   :header-rows: 1

   * - Chunk
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - words finished
     - 0
     - 3
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
   * - words sent
     - 0
     - 3
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8

A lattice below depth 5 is not packed by chunk. Once its level-4 results are written (depth 4), or straight after
the load (depths 0 to 3), the packer sends its words from the level-4 buffer in one or two transfers, in cycles
without a chunk's words, a hold store update or a tail to send.

The packer's choice for a cycle (a chunk, a tail or a flush transfer, its context and slot) is made in the cycle
before, from the state the contexts will have, and registered as a one-hot select by choice and context with a
copy for each bank. The packed transfer goes into the pack register.

A transfer carries up to eight consecutive words w0 to w0 + n - 1. Word w sits at data position w mod 8, which is
its bank, and sets that position's mask bit. ``cw_line`` is w0 div 8 and ``cw_split`` is w0 mod 8: banks below
``cw_split`` write line ``cw_line + 1``. ``cw_last`` marks the last transfer of the slot.

The port has an output register and a one-transfer skid, both outside the hold. The pack register moves into the
output register, or into the skid when the output register is not taken. The skid loads the pack register's
contents in every cycle in which it is empty, so only the output register's enable depends on ``cw_ready``. A
register works out one cycle ahead whether the skid will be full while the pack register holds a transfer. In that
cycle the decoder core and the lanes hold, so nothing is lost and ``cw_ready`` can be combinational on the cache
side. A cache refusal thus reaches the lanes only when two transfers are already waiting.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``freeze_core``
     - in
     - ``freeze[3]``: holds the pre-decode and lane contexts, the scheduler, the pre-decoder, the broadcast
       drivers, the packer, the pack register and the staging request register
   * - ``freeze_lanes[1:0]``
     - in
     - ``freeze[4]`` for lanes 0 to ``LANES``/2 - 1, ``freeze[5]`` for the rest
   * - ``dec_start_*``
     - in
     - slot, depth and agreed edges of a lattice whose two lines are in staging; ready while a pre-decode context is
       free
   * - ``stg_rd_*``, ``stg_rsp_*``
     - out, in
     - two staging reads per lattice, from a request register; ``stg_rsp_ready`` is low while the core stalls, so
       a response waits in the staging capture. The line registers also load ``stg_rsp_data`` in cycles in which
       a response is due but ``stg_rsp_valid`` is low, and the answer overwrites them.
   * - ``cw_valid``, ``cw_ready``, ``cw_slot``, ``cw_line``, ``cw_split``, ``cw_mask``, ``cw_data``, ``cw_last``
     - out, in
     - cache write port, one transfer of up to eight words a cycle

The freeze bits and the core's stall (a full pack register meeting a full skid) act as load enables on every
decoder register, so synthesis can turn them into clock gates. Freeze goes nowhere else except the cache port's
queue, so it stays off the decoder's logic paths. The units on the other side of the start, staging and cache
handshakes drop their valid and ready while frozen, so only the stall gates the decoder's side. Reset drops the
decoder's side of every handshake, so no port takes a transfer while the decoder is in reset, but it reaches only
the registers that have a reset and not the load enables. A register without a reset may load anything during
reset, since its valid bit is cleared.

Cycle model
-----------

``model/scheduler_model.py`` was written before the RTL and decided the structure above. It runs the decoder cycle
by cycle: the block start, the staging reads of lines 0 and 1 (the port lost to an L1 write in 25% of cycles, a
one-line-a-cycle L1 at about one lattice in eight cycles), the pre-decoder threads, the transfer to a lane
context, chunk issue with its dependencies and the four-cycle result loop, the packer with its send threshold, tail
and flush transfers, the pack register, and the cache port with its skid and stall. Its static tables are the same
as the RTL's. It prints microvertices of finished depth-5 lattices per cycle for steady back-to-back misses.

.. list-table:: Cycle model, steady depth-5 misses, cache always ready
   :header-rows: 1

   * - ``LANES``
     - microvertices a cycle
     - per lane
     - without L1 writes
   * - 6
     - 26.70
     - 4.45
     - 26.70
   * - 8
     - 35.12
     - 4.39
     - 35.12
   * - 10
     - 43.20
     - 4.32
     - 43.20
   * - 12
     - 50.94
     - 4.25
     - 51.05
   * - 14
     - 62.27
     - 4.45
     - 62.27
   * - 16
     - 69.45
     - 4.34
     - 70.12
   * - 18
     - 71.25
     - 3.96
     - 70.12
   * - 20
     - 71.13
     - 3.56
     - 70.01

Every setting from 6 to 16 meets 4 a lane, and the other settings are in the model's output. Above 16 lanes a
lattice takes 7 or 8 chunks, and with results usable four cycles after the gather the two lane contexts can no
longer keep the lanes busy, so 17 to 20 lanes fall just short of 4 a lane. At 16 lanes the lanes are busy in over
99% of cycles and the limit is the 8 chunks a lattice.

.. list-table:: Sensitivity at 16 lanes (microvertices a cycle)
   :header-rows: 1

   * - Change
     - Result
   * - none (3 pre-decode and 2 lane contexts, parents usable 4 cycles after the gather)
     - 69.45
   * - parents usable after 3 cycles
     - 70.01
   * - parents usable after 5 cycles
     - 62.16
   * - 2 pre-decode contexts
     - 53.52
   * - 4 pre-decode contexts
     - 69.45
   * - 1 lane context
     - 39.94
   * - 3 lane contexts
     - 70.12
   * - 4 level-4 vertices in the pre-decoder (the second chunk waits for the first)
     - 67.10
   * - no level-4 vertices in the pre-decoder
     - 62.27
   * - staging port lost to L1 writes in 50% of cycles
     - 66.31
   * - cache ready in 90% of cycles
     - 64.29

The fourth cycle of the result loop, which gives the broadcast wires a cycle of their own, costs almost nothing
because the pre-decoder takes the 9 level-4 vertices that the first level-5 vertices need. With only the 4 that
make the stream a whole number of chunks, the second chunk of a lattice waits for the first and the figure drops
to 67.10.

The model leaves out the front end and the tag stage (a block start is always waiting), the L1 latency (blocks are
in staging when started), the cache's bank conflicts and write buffer (only a ready probability), replays, and
freezes. It counts a lattice as finished when its last transfer leaves the decoder, not when the slot turns valid.

Measured throughput
-------------------

The unit testbench (``tests/units/kl_decoder_tb.sv``, run by ``tests/units/decoder_units.py``) measures the decoder
alone over 150 lattices in the middle of a run of 300. In the first column staging answers every read in one cycle
and the cache takes every transfer. In the second staging refuses a read in 25% of cycles and delays a quarter of
the answers by 1 to 4 cycles. In the third the cache refuses a transfer in 11% of cycles, at random.

.. list-table:: Unit testbench, steady depth-5 lattices (microvertices a cycle)
   :header-rows: 1

   * - ``LANES``
     - at once
     - staging delayed
     - cache refusing
     - per lane, worst
   * - 6
     - 26.71
     - 26.71
     - 24.41
     - 4.07
   * - 7
     - 31.17
     - 31.17
     - 28.57
     - 4.08
   * - 12
     - 51.00
     - 50.54
     - 48.09
     - 4.01
   * - 16
     - 70.12
     - 67.27
     - 65.59
     - 4.10
   * - 18
     - 70.12
     - 71.25
     - 65.23
     - 3.62
   * - 20
     - 70.12
     - 71.25
     - 65.23
     - 3.26

The first column agrees with the model's figures without L1 writes. The top-level testbench's workload (L1,
staging, decoder, cache, replay and intersection link together) measures 70.12 microvertices a cycle at 16 lanes,
one depth-5 lattice every 8 cycles, which is the decoder's own limit. A decoder that sent every finished word at
once took 8 transfers a lattice and measured 62.33 there, because the cache refused about one transfer per
lattice, when a replay's read took a bank, and each refusal cost a lane cycle.

Verification
------------

The unit testbench starts random blocks at random depths and agreed edges, answers staging reads after random
delays, stalls the cache port at random and freezes the decoder at random, with the cache side dropping its valid
and ready signals while frozen. One run also pulses ``rst_n`` for 16 cycles every 211 cycles, in mid-traffic,
drops the lattices in flight and goes on with the next ones. The design starts from random register contents. It
checks every word of every transfer against the reference model's lattice
(``decode_lattice`` in ``model/kalimba_model.py``), that words come in order without gaps, and that ``cw_last``
comes with the last word. The cases are ``tests/cases/decoder_mixed_*`` (400 lattices, depths 0 to 5),
``tests/cases/decoder_steady_*`` (300 depth-5 lattices) and ``tests/cases/decoder_directed_*`` (17 lattices),
written by ``decoder_units.py``, which runs them at 16 and 7 lanes. Settings 6, 12, 18 and 20 were run the same
way by hand.

The directed cases pin the level arithmetic of the specification (Function, Lattice). The first is its example: a
depth-1 block whose vertex (1, 0) has the prediction 100, residual 3, shift 2 and bias 1, which must give 116. The
second keeps levels 1 to 3 flat at 1000 and uses shift 7 with bias -3 at level 4 and bias -2 at level 5, so every
level-4 vertex is 1000 + ((r - 3) << 7) modulo 2^11 (616 for residual 0) and vertex (1, 0) of level 5 is 680. The
generator checks these values in the model before it writes the cases, and the testbench checks the decoder's words
against the model, so both the pre-decoder (levels 1 to 3 and the first 9 level-4 vertices) and the lanes are held
to them. The others use shift 7 with biases of -1, -128 and -77 at every level, at depths 3 to 5, with full and
decimated edges. Every run of the top-level testbench (workload,
stalls, resets, register ordering, freeze, pass-through, edges and depths) passes with this decoder at 16 lanes.

Size
----

Synthesis at the slow corner with the project's settings gives these counts for ``kl_decoder`` with its lanes at
16 lanes, alone, for this structure and the earlier one (three pre-decode contexts with the shift and bias terms
formed at the lane context's load, a three-cycle result loop, the packer writing the cache port register
directly).

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - Registers
   * - earlier
     - 49,965
     - 15,062
   * - this one
     - 58,383
     - 17,393

The 2,300 added registers are the broadcast drivers (1,600 at 25 bits a slot), a terms register in every lane
(1,056), the pack register (about 1,000), the copies of the select registers and the pre-decode contexts' terms,
less the hold store that shrank from 4 words to 1 and the tail store that 16 lanes no longer need. The rest of the
growth is the one-hot multiplexers, whose selects are copied, and the kept prefix adders. For the whole block the
same synthesis went from 109,800 to 104,060 cells, mostly because reset no longer reaches the decoder's load
enables. The plan budgets 22,000 for the decoder and 1,700 a lane, 49,200 at 16 lanes.

The gather and the packer cost most. Every lane slot takes its parents from one of 16 buffer entries, one per
chunk and context, and every value of a cache word from one of about thirty sources, so both are wide multiplexers.
Their size follows from the 507-vertex stream and not from ``LANES``.

Timing
------

The whole block was placed with the project's flow (slow corner, 709 ps, 21 ps uncertainty, 5% OCV, scan flops,
parasitics estimated from placement), once with the earlier decoder and once with this one, the other units being
the same. The table gives the worst setup slack of each decoder register group that failed in either run. Groups
that the new structure removed or renamed are paired with the group that took their place.

.. list-table:: Worst slack by register group after placement (ps)
   :header-rows: 1

   * - Group (earlier decoder)
     - Earlier
     - Group (this decoder)
     - Now
   * - lane result register
     - -309
     - lane result register
     - -85
   * - ``cw_data``
     - -303
     - ``cw_data``
     - -84
   * - ``skid_data``
     - -269
     - ``skid_data``
     - -18
   * - pre-decoder ``items``
     - -237
     - pre-decoder ``items``
     - -226
   * - lane ``code_q``, ``parent0_q``, ``parent1_q``
     - -174
     - broadcast drivers, lane ``rows_q``
     - -114
   * - scheduler into ``gather_context``, ``gather_chunk``
     - -65
     - scheduler into ``gather_select``
     - -186
   * - pre-decoder add stage (parents, residual, bias, shift)
     - -157
     - pre-decoder add stage (parents, shifted terms)
     - -103
   * - lane context ``terms``
     - -130
     - lane context ``terms``
     - +94
   * - ``held``, ``tail_store``
     - -120
     - ``held`` (no tail store at 16 lanes)
     - -63
   * - lane context ``buffer``
     - -101
     - lane context ``buffer``
     - -104
   * - packer into the cache port register
     - -303
     - pack choice and pack register
     - -129
   * - ``result_chunk``, ``next_chunk``, ``skid_last``, ``cw_last``, ``cw_line``, ``cw_mask``
     - -82 to -21
     - same registers
     - +23 or better
   * - lane context ``residual4``
     - +12
     - lane context ``residual4``
     - -86

The worst decoder path went from -309 to -226 ps, the sum of the groups' worst slacks from -3,034 to -1,748 ps,
and the groups worse than -100 ps from 13 to 8, but the decoder is not closed. Placements of nearly the same netlist differed by up to
about 100 ps on a group, because the block is short of about 300 ps in other units as well and the placer spreads
the middle channel's logic into the SRAM channels. Most remaining paths are short in logic and long in wire: a
select register reaching multiplexers spread over the middle channel, the pre-decoder's results fanning out to
three contexts, and the gather reading buffer entries of two contexts.

The main changes behind the figures are these. Reset no longer reaches the load enables (it had put the reset net
into every enable of the decoder). The lane's sum is a kept prefix adder after a carry-save row (synthesis had
mapped it as a ripple of full adders, which its own wire estimate passes by about 300 ps more than placement
does). The broadcast has a register at each end, so the wires to the lanes have a cycle of their own, and the
issuing context's terms have a register in every lane. Every wide multiplexer (gather, pre-decoder step, offer,
packer) takes one-hot selects from registers with a copy for each group of about a hundred loads, and the
scheduler and packer decide from next-state values a cycle ahead. The packer writes a pack register, and the stall
comes from the pack register and skid flops, so ``cw_ready`` reaches only the output register, the skid's valid
bit and ``cw_valid``.

Two kinds of path end in the decoder but start elsewhere. ``cw_ready`` arrives from the cache at about 550 ps, which
leaves about 100 ps for the output register's enables. The scan enable input reaches the SE pins of the decoder's
scan flops as a timed path in the functional mode (up to -83 ps in one run).
