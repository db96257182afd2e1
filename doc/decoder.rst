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
     - lane context state, chunk scheduler, pipeline record, packer choice, hold and tail stores, cache port
       register and skid
   * - ``kl_dec_pre``
     - pre-decode contexts, the staging read port, the pre-decoder with its two threads, offer of finished
       lattices
   * - ``kl_dec_context``
     - one lane context: level-4 buffer (153 values), residuals of levels 4 and 5, the six residual terms
   * - ``kl_dec_gather``
     - parents and residual codes of one chunk for every lane slot
   * - ``kl_lane``
     - four vertex units between the broadcast register and the result register
   * - ``kl_dec_pack``
     - one cache transfer of up to eight consecutive words, and the next contents of the hold store
   * - ``kl_dec_vertex``
     - one vertex unit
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

When the stream is a few vertices longer than a whole number of chunks, those few would cost a whole chunk. The
pre-decoder then also builds the first level-4 vertices, up to 12 of them, so that the stream ends on a chunk
boundary. At 16 lanes the stream is 516 = 8 x 64 + 4 vertices, so the pre-decoder takes 4 and the lanes need exactly
8 chunks, one lattice every 8 cycles.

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
     - 4
     - 16
     - 7
   * - 12
     - 48
     - 0
     - 11
     - 6
   * - 14
     - 56
     - 12
     - 9
     - 8
   * - 16
     - 64
     - 4
     - 8
     - 7
   * - 18
     - 72
     - 12
     - 7
     - 7 (ten units)
   * - 20
     - 80
     - 0
     - 7
     - 5 (ten units)

A chunk's vertices need parents from earlier chunks only. The tables give, for every chunk, the latest chunk whose
results it reads. At 16 lanes chunk 0 holds level-4 vertices only, chunk 1 the rest of level 4 and the first 24
level-5 vertices, chunks 2 to 4 depend on chunk 0 and chunks 5 to 7 on chunk 1.

Pre-decoder
-----------

A started lattice takes a free pre-decode context, which reads line 0 from staging at ``{2'b00, slot, 1'b0}``.
Line 0 holds the anchors, the level settings, the residuals of levels 1 to 3 and the first 93 residuals of level 4.
Requests leave through a register, and a lane context's request for line 1 goes ahead of the pre-decode contexts'.
The answers come back in request order, and a queue of owners routes each to its context. Once its line is in,
the context waits for a pre-decoder thread.

The pre-decoder has eight vertex units (ten above 17 lanes) and two threads that take turns, one cycle each. A step
gathers the parents, residuals and level settings of its vertices in one cycle, and forms the residual terms and
adds in the next, so the thread's next step sees the results. The steps are fixed: the vertices of levels 1 to 3 and
the extra level-4 vertices, in order, eight a step, with a new step wherever a vertex needs a result of the current
one. At 16 lanes that is 7 steps of 3, 8, 8, 8, 8, 8 and 3 vertices, 14 cycles per lattice and thread. A finished
context offers its values, residuals and level settings, oldest first, to a free lane context.

Lane contexts and the scheduler
-------------------------------

A lane context loads the lattice in one cycle and asks for line 1 of its block (the level-4 residuals from 93 on and
the level-5 residuals), unless the depth is below 4. Each buffer entry has a single writer, either the transfer
(levels 0 to 3 and the extra level-4 values) or one slot of one chunk, so the buffer has no write multiplexers. At
load the context also works out the six residual terms ``((r + bias) << shift)`` modulo 2^11 for r = 0 to 3 of level
4 and r = 0 to 1 of level 5, and for each edge whether it drops the residual at level 4 and at level 5.

A chunk is ready when every chunk it depends on has written its results, when line 1 is in if it reads residuals
from there, and for the last chunk, when the tail store holds no earlier tail. At 16 lanes only chunk 0 runs without
line 1, and line 1 normally arrives before chunk 0's results do. Of the two lane contexts, the scheduler takes a
ready chunk that holds level-4 vertices first, and otherwise the older context. It decides from the state the
contexts will have after the current cycle and registers its choice, so the gather's selects come from flops.

.. list-table:: Chunk pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - t - 1
     - scheduler picks the context and chunk, registered
   * - t
     - gather: context choice, then each slot's parents and residual code by chunk, into the lanes' broadcast
       registers
   * - t + 1
     - lanes add, into their result registers
   * - t + 2
     - level-4 results into the lane context's buffer; depth-5 chunks packed into the cache port register
   * - t + 3
     - a chunk gathered now reads the new values

A result is thus usable as a parent three cycles after its chunk is gathered. The broadcast is registered once in
each lane, and the lane result register is the only stage on the way back.

Each lane slot gets its two parents and a three-bit code. Code 0 means no residual term (a new vertex on an edge
whose agreed level is below the vertex's level), codes 1 to 4 pick the level-4 term for residual 0 to 3, and codes
5 and 6 the level-5 term for residual 0 or 1. The six terms of the chunk's context go to every lane with the chunk.
A vertex unit computes ``(p0 + p1 + 2 x term + 1) >> 1`` modulo 2^11 in one three-input add, which equals the
rounded average plus the term.

Packing and the cache port
--------------------------

Words go out in increasing order, up to eight consecutive words a transfer. For a depth-5 lattice each chunk is
packed in the cycle its results arrive. The packer takes the chunk's results, the old vertices from the level-4
buffer and the values held from earlier chunks. Once a threshold of complete words is ready it sends up to eight of
them, and it keeps the rest in the context's hold store with the partly finished word. Words left over after the
last chunk are the tail. They move to the context's tail store with their slot number and go out in the next cycle
without a chunk's words to send, so the lane context is free for its next lattice as soon as its last chunk is
packed. The last chunk of the next lattice waits until the tail store is empty.

The threshold keeps the cache port from being busy in every cycle. At 16 lanes a lattice takes 8 chunk cycles, and
sending every finished word at once takes 8 transfers (a 3-word transfer after chunk 1 and a 1-word tail), so a
single refused cycle at the cache would cost a lane cycle. With a threshold of 4 words the lattice takes 7
transfers, which leaves one free cycle per lattice, at the cost of a hold store of 4 words. The tables pick the
smallest threshold that leaves a free cycle with a tail of at most one transfer, and send at once (threshold 1)
where that already holds. Above 17 lanes no threshold does, and the port is busy in every cycle.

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
     - tail
   * - words finished
     - 0
     - 3
     - 8
     - 7
     - 8
     - 9
     - 7
     - 9
     -
   * - words sent
     - 0
     - 0
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 3

A lattice below depth 5 is not packed by chunk. Once its level-4 results are written (depth 4), or straight after
the load (depths 0 to 3), the packer sends its words from the level-4 buffer in one or two transfers, in cycles
without a chunk, a hold store update or a tail to send.

A transfer carries up to eight consecutive words w0 to w0 + n - 1. Word w sits at data position w mod 8, which is
its bank, and sets that position's mask bit. ``cw_line`` is w0 div 8 and ``cw_split`` is w0 mod 8: banks below
``cw_split`` write line ``cw_line + 1``. ``cw_last`` marks the last transfer of the slot.

The port has an output register and a one-transfer skid, both outside the hold. A register works out one cycle
ahead whether the skid will be full while a chunk with words to send reaches the packer. In that cycle the decoder
core and the lanes hold, so no result is lost and ``cw_ready`` can be combinational on the cache side. A tail or a
flush transfer never stalls anything, since it simply waits for an empty skid.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``freeze_core``
     - in
     - ``freeze[3]``: holds the pre-decode and lane contexts, the scheduler, the pre-decoder, the packer and the
       staging request register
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
       a response waits in the staging capture
   * - ``cw_valid``, ``cw_ready``, ``cw_slot``, ``cw_line``, ``cw_split``, ``cw_mask``, ``cw_data``, ``cw_last``
     - out, in
     - cache write port, one transfer of up to eight words a cycle

The freeze bits and the core's stall (a chunk meeting a full skid, or reset) act as load enables on every decoder
register, so synthesis turns them into clock gates. Freeze goes nowhere else except the cache port's queue, so it
stays off the decoder's logic paths. The units on the other side of the start, staging and cache handshakes drop
their valid and ready while frozen, so only the stall gates the decoder's side. Reset stalls the core, so no port
takes a transfer while the decoder is in reset.

Cycle model
-----------

``model/scheduler_model.py`` was written before the RTL and decided the structure above. It runs the decoder cycle
by cycle: the block start, the staging reads of lines 0 and 1 (the port lost to an L1 write in 25% of cycles, a
one-line-a-cycle L1 at about one lattice in eight cycles), the pre-decoder threads, the transfer to a lane
context, chunk issue with its dependencies, the packer with its send threshold, tail and flush transfers, and the
cache port with its skid and stall. Its static tables
are the same as the RTL's. It prints microvertices of finished depth-5 lattices per cycle for steady
back-to-back misses.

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
     - 43.08
   * - 12
     - 51.05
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
     - 77.53
     - 4.31
     - 80.11
   * - 20
     - 77.53
     - 3.88
     - 80.11

Every setting from 6 to 19 meets 4 a lane, and the other settings are in the model's output. At 20 lanes a lattice
takes 7 chunks, which is the goal exactly (80.1 against 80), so any loss at the staging port drops it below. At 16
lanes the lanes are busy in over 99% of cycles and the limit is the 8 chunks a lattice.

.. list-table:: Sensitivity at 16 lanes (microvertices a cycle)
   :header-rows: 1

   * - Change
     - Result
   * - none (3 pre-decode and 2 lane contexts, parents usable 3 cycles after the gather)
     - 69.45
   * - parents usable after 4 cycles
     - 66.42
   * - parents usable after 5 cycles
     - 60.92
   * - 2 pre-decode contexts
     - 50.83
   * - 4 pre-decode contexts
     - 69.68
   * - 1 lane context
     - 42.19
   * - 3 lane contexts
     - 70.01
   * - no level-4 vertices in the pre-decoder (9 chunks a lattice)
     - 62.16
   * - staging port lost to L1 writes in 50% of cycles
     - 65.30
   * - cache ready in 90% of cycles
     - 67.43

The last line shows what the send threshold buys. With every finished word sent at once, a lattice took 8
transfers at 16 lanes and the same refusals gave 62.50.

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
     - 24.39
     - 4.07
   * - 7
     - 31.17
     - 31.17
     - 28.74
     - 4.11
   * - 12
     - 51.00
     - 50.45
     - 48.14
     - 4.01
   * - 16
     - 70.12
     - 66.47
     - 65.28
     - 4.08
   * - 18
     - 80.14
     - 74.14
     - 71.07
     - 3.95
   * - 20
     - 80.14
     - 73.56
     - 71.07
     - 3.55

The first column agrees with the model's figures without L1 writes. The top-level testbench's workload (L1,
staging, decoder, cache, replay and intersection link together) measured 70.12 microvertices a cycle at 16 lanes,
one depth-5 lattice every 8 cycles, which is the decoder's own limit. Before the send threshold it measured 62.33:
the cache refused about one transfer per lattice, when a replay's read took a bank, and with 8 transfers a lattice
each refusal cost a lane cycle.

Verification
------------

The unit testbench starts random blocks at random depths and agreed edges, answers staging reads after random
delays, stalls the cache port at random and freezes the decoder at random, with the cache side dropping its valid
and ready signals while frozen. One run also pulses ``rst_n`` for 16 cycles every 211 cycles, in mid-traffic,
drops the lattices in flight and goes on with the next ones. The design starts from random register contents. It
checks every word of every transfer against the reference model's lattice
(``decode_lattice`` in ``model/kalimba_model.py``), that words come in order without gaps, and that ``cw_last``
comes with the last word. The cases are ``tests/cases/decoder_mixed_*`` (400 lattices, depths 0 to 5) and
``tests/cases/decoder_steady_*`` (300 depth-5 lattices), written by ``decoder_units.py``, which runs them at 16 and
7 lanes. Settings 6, 12, 18 and 20 were run the same way by hand. Every run of the top-level testbench (workload,
stalls, resets, register ordering, freeze, pass-through, edges and depths) passes with this decoder at 16 lanes.

Size
----

Synthesis at the slow corner with the project's settings (register enables become clock gates) gives these cell
counts for ``kl_decoder`` with its lanes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
   * - 6
     - 41,474
     - 11,862
   * - 12
     - 45,359
     - 12,764
   * - 16
     - 49,323
     - 15,062

A lane costs about 650 cells, and the decoder without lanes about 37,500 (more at 16 lanes, where the hold store
takes 4 words and the tail store 3). The plan budgets 22,000 for the decoder and 1,700 a lane, 49,200 at 16 lanes
and 42,400 at 12. At 16 lanes we are on the total, at 12 lanes 3,000 over and at 6 lanes about 9,000 over, because
the decoder's own part is larger than planned and does not shrink with ``LANES``. A mapping with the open tools
splits the decoder's own part as follows (shares only, since that mapping is less careful than the project's
synthesis).

.. list-table::
   :header-rows: 1

   * - Part
     - Share
   * - gather (context choice, then each slot's parents by chunk)
     - 35%
   * - packer and its context choice
     - 25%
   * - pre-decode contexts and pre-decoder
     - 18%
   * - two lane contexts
     - 12%
   * - scheduler, pipeline record, hold and tail stores, cache port register and skid
     - 10%

The gather and the packer cost most. Every lane slot takes its parents from one of about eight buffer entries, one
per chunk, and every value of a cache word from one of about fifteen sources, so both are wide multiplexers. Their
size follows from the 516-vertex stream and not from ``LANES``.

Timing
------

The project's synthesis estimates, with its model of wires, clock tree and port buffers, that every setting above
meets 709 ps with 1 to 3 ps to spare. At 16 and 12 lanes the latest path is the gather (the registered context
choice, two-way context multiplexer, about eight-way chunk choice, into a lane's broadcast register), and at 6 lanes
the pre-decoder's add stage. Inside a lane the term choice and three-input add come close. The return from the lane
result registers to the middle channel and the packer is the other long path. The scheduler decides a cycle ahead
from the contexts' next state, so its own logic is off the gather path. Should placement need more, a register on
the return path would make parents usable after 4 cycles, which the model puts at 66.42 microvertices a cycle at
16 lanes.
