Kalimba-LOD design plan
=======================

Kalimba-LOD picks a level of detail for each displacement-micromesh hit and returns the matching row of decoded
displacements. Traversal hands hit records in on the west edge. The block turns the ray cone into a decode depth,
agrees shared edges with recently seen neighbors and looks the lattice up in an on-chip cache. A hit on a cached
lattice reads one row and sends it east to the intersection unit. A miss fetches the subtriangle's compressed block
from L1, the decode lanes rebuild the lattice level by level, the lattice is written into the cache and the hit is
replayed. The block also carries traversal's node-return bus across the die in exactly two cycles.

The block is one hardened level, ``kalimba_lod``, in ASAP7, closed at 1.41 GHz (709 ps) at SS, 0.63 V and 100 C. The
ports, formats, registers and function are specified in :doc:`interface`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk``
     - clock
     - 709 ps
     - everything but the register port
   * - ``cfg_clk``
     - clock
     - 2.857 ns
     - register port, asynchronous to ``clk``
   * - ``rst_n``
     - reset, active low
     -
     - ``clk`` domain
   * - ``cfg_rst_n``
     - reset, active low
     -
     - ``cfg_clk`` domain
   * - ``func``
     - mode
     - both clocks at speed
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - both clocks at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Setup uncertainty is 21 ps and hold uncertainty 8 ps on every clock in both modes. On-chip variation is modelled by
derates of 5% early and late on cells and nets, and 10% on the SRAMs, whose only timing view is typical. Setup is
closed at SS, and hold at SS and FF.

Each reset is synchronized to its own clock by two flops, on assertion as well as on release, so that the whole
domain, its handshake outputs (``hit_ready``, ``isect_valid``, ``l1_req_valid``, ``l1_rsp_ready`` and ``reg_ack``)
included, enters and leaves reset at a clock edge. Traversal and the intersection unit keep running while we are
reset, and an output that fell between two of their clock edges could be seen high by some of their flops and low
by others. No port accepts a transfer while the logic behind it is in reset, because the port's ready or valid
register enters reset at the same edge. Registers reset synchronously from the synchronized reset, which keeps
them on plain scan flops, since no ASAP7 scan flop has a reset pin. The cache, the decoder, the packer and the L1
port take it from a local register a cycle behind, so that the reset net reaches one flop in each of them.
Synthesis treats the synchronized reset as untimed, because it comes through the synchronizer's test bypass, and
an enable that reads it directly keeps a multiplexer on every register instead of a clock gate. The synchronizer
flops themselves clear
asynchronously only in ``test_mode``, where the synchronizers are bypassed so that the tester controls reset. The
one exception is the register port's copy of ``rst_n`` on ``cfg_clk`` (Register port and clock crossing). In
shift mode the tester holds both resets inactive.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Place
   * - ``kl_hit_port``
     - two-entry skid on the hit link, settings copied into each hit
     - west edge
   * - ``kl_footprint``
     - cone width at the hit, depth 0 to 5 plus bias, row index
     - west column
   * - ``kl_edge_agree``
     - 32-entry level table with its one-cycle update
     - west column
   * - ``kl_tags``
     - 32 slot tags in flops, lookup, victim choice, slot locks
     - west column
   * - ``kl_miss_queue``
     - hits waiting for a fill, replay into the read path
     - west column
   * - ``kl_l1_port``
     - request issue, return skid, staging writes
     - north edge
   * - ``kl_staging``
     - eight 256x64 SRAMs as one store of 512-bit lines
     - north row
   * - ``kl_decoder``
     - decode contexts, scheduler, pre-decoder, parameter and parent broadcast
     - middle channel
   * - ``kl_lane``
     - four vertex units, ``LANES`` copies
     - cache channels
   * - ``kl_cache``
     - eight 256x128 banks, interleave, write buffer, read capture
     - middle row
   * - ``kl_packer``
     - row alignment, output register and skid, freeze register
     - east column
   * - ``kl_node_pipe``
     - the pass-through's two stages
     - south band
   * - ``kl_regs``
     - register port, handshake into ``clk``, settings
     - south band

SRAMs, clock gates and synchronizers sit behind wrappers (``kl_sram_256x128``, ``kl_sram_256x64``,
``kl_clock_gate``, ``kl_sync`` and ``kl_reset_sync``). The SRAMs are the kit's ``fakeram_256x128`` and
``fakeram_256x64``. Their simulation models are the project's own, with the pins of the kit's LEF.

Cached hit pipeline
-------------------

A cached hit leaves as a row beat within 18 cycles of its acceptance, so that the intersection unit can schedule
around that figure. The first plan took 14 cycles and left four for wire stages. Placement asked for three of them:
one in the footprint multiplier, a probe register ahead of the tag lookup, and a register on the row bus as it
arrives in the east column. The pipeline now takes 17 cycles, which the testbench measures.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Unit
   * - 1
     - skid register at the port
     - ``kl_hit_port``
   * - 2 to 4
     - spread x distance, carry-save multiply in three stages
     - ``kl_footprint``
   * - 5 and 6
     - + width, both significands aligned, then add and round
     - ``kl_footprint``
   * - 7
     - compare with edge length x 2^-d, add bias, clamp, pick the row
     - ``kl_footprint``
   * - 8
     - edge agreement: matched level read, minimum, write-back with bypass
     - ``kl_edge_agree``
   * - 9
     - probe register: the hit and its 32 key compares
     - ``kl_tags``
   * - 10
     - lookup, slot state, row and word address
     - ``kl_tags``
   * - 11
     - first word and read enables to the banks
     - ``kl_cache``
   * - 12
     - bank addresses, SRAM read
     - ``kl_cache``
   * - 13
     - read capture beside the bank
     - ``kl_cache``
   * - 14
     - row bus to the east column, registered as read
     - ``kl_packer``
   * - 15
     - rotation by the first bank
     - ``kl_packer``
   * - 16
     - alignment by 11-bit value, header
     - ``kl_packer``
   * - 17
     - output register
     - ``kl_packer``

The row index is computed from u, v and the depth for every depth beside cycles 3 and 4, and the depth picks one in cycle 7. A strip between two rows of the lattice
holds upright microtriangles, whose base lies on the lower row, and inverted ones, whose base lies on the upper
row, so v alone cannot pick the row. The fractional parts of u and v scaled by 2^d tell the two apart. Edge
agreement closes in one cycle because the next hit may be a neighbor.

Cache
-----

The eight banks hold 2,048 words, split into 32 slots of 64 words. A depth-5 lattice of 561 values takes 51 words of
eleven values. Word w of slot s lives in bank w mod 8 at address 8s + w div 8. A row has at most 33 values, so it
spans at most four consecutive words, which lie in four different banks, and every row reads in one cycle.

A tag holds the subtriangle index, the depth and the three agreed edge levels, so a lattice decoded with other edges
is another entry. A slot is invalid, filling or valid, and a count of waiting hits locks it. The victim is the
least recently used slot that is neither locked nor filling. With none free, the front end holds.

An SRAM's read data is good only in the cycle after an enabled read. A read issued in the last cycle before a
freeze therefore returns in the first frozen cycle, when the register after the bank still holds the previous row.
Every SRAM read port, in the cache and in staging, returns into a two-entry capture outside the freeze. The second
entry takes the read that returns in a frozen cycle and drains first on release, and the SRAM enables stay off
while frozen. Hit reads win a bank over fill writes, and the write buffer holds the loser. A write that has lost
for two cycles takes its bank, at the cost of one bubble on the read path, so a run of cached hits on one row cannot
starve a fill.

Misses and decoding
-------------------

A tag miss allocates a slot as filling, parks the hit in the miss queue and sends one L1 request for the block. A
second hit on a filling slot joins the queue with no new request. The request id is the slot number. L1 returns
the two lines of one request in order, but requests in any order. Each line is written across the eight staging
banks. The L1 side of the link is reset with ``rst_n``, so no line returns for a request made before a reset.

The decoder works on up to four lattices at once, one decode context each. A context holds the header, the agreed
edges, its block's 1,024 bits and the last finished level (up to 153 values). It reads its block from staging once,
so the single-port staging store is busy about four cycles per lattice and L1 fills never starve the lanes. A small
pre-decoder with its own eight vertex units builds levels 1 to 3 (42 new vertices). The lanes take levels 4 and 5
(516 new vertices). Each cycle the scheduler issues up to 4 x ``LANES`` new vertices from rows whose parents are
ready, lowest level first and then oldest context. Per-triangle scale, bias and parent values are broadcast to the
lanes from the middle channel and registered once in each channel. Finished values are packed eleven to a word and
written to the slot, which then turns valid and releases its waiting hits as replays. Replays take the read path
ahead of new hits. The decoder's own design and its cycle model are in :doc:`decoder`.

The throughput target follows from the lattice size. At 16 lanes the block must finish 64 microvertices a cycle,
so a depth-5 lattice (561 values) every 8.8 cycles. The lanes compute 516 of those values, 58.6 a cycle against 64
vertex units, so they must be busy 92% of the time.

Freeze
------

``isect_ready`` drives the clock gates of the output register, ``isect_valid`` and the count of a two-entry skid,
since the output must know at each edge whether its beat was taken. With 285 ps outside, about 400 ps are left for
that logic and for the freeze. The freeze register is set from the skid's next state (the skid holds a beat), so
the edge at which the output register keeps an untaken beat and the next beat enters the skid also sets the
freeze, and in the next cycle every ``clk`` register of the pipeline and every SRAM enable holds. The output
register plus one skid entry cover every phase of ``isect_ready``, and one beat a cycle still leaves while it
stays high. The second skid entry is spare. The L1 request register follows ``l1_req_ready`` with a load that
waits until it is empty.

The handshake registers at the ports (the hit and L1 return skids, the L1 request register, the output register and
its skid), the pass-through and the register port are outside the freeze. So are the registers that feed them one
event each (the tag stage's request and its report of an applied invalidation), since a held event would be
taken twice. Freeze reaches the logic through clock-gate
enables, from eight copies of the freeze register, one for each region, kept apart in synthesis and placed near
the registers they hold. They have no reset, because the freeze condition is 0 from the second edge of a reset.

From the east edge to the west column is about 270 um, and that path, from ``isect_ready`` through the skid's
count to the far freeze copies, is the block's reach risk. It has the 400 ps or so left after the port's budget,
and each copy then drives only its own region's clock gates, with a whole cycle for that. The first plan had the
same distance between the copies and the enables, where about 430 ps of the period were left for wire and a
four-level buffer tree against about 335 ps needed.

Register port and clock crossing
--------------------------------

The pins use a four-phase request and acknowledge in ``cfg_clk``. The ``cfg_clk`` side holds address, data and
direction in a register and raises an internal request level. The ``clk`` side synchronizes it in two flops,
performs the access in one cycle, holds any read data and raises an acknowledge level, which the ``cfg_clk`` side
synchronizes into ``reg_ack``. The address, data and read data cross as held data, qualified by the synchronized
levels. The ``cfg_clk`` side also keeps a copy of ``rst_n`` that falls as soon as ``rst_n`` does, so that no
acknowledge reaches ``reg_ack`` while ``rst_n`` is low. ``reg_ack``'s register is the only one that samples it, and
the internal request's drop and the read data load follow ``reg_ack``, so that a fall of ``rst_n`` close to a
``cfg_clk`` edge cannot leave the port's registers disagreeing about an access. Settings live in the ``clk`` domain. The port stage copies every setting that a hit uses later into the hit,
so a write never reaches a hit accepted before its request. An invalidation enters the hit pipeline at the port as a token
between two hits, clears the edge table as it leaves the footprint unit and the tags as it leaves edge agreement,
and is acknowledged only then. Hits ahead of it use the old tables and hits behind it find them empty, whatever
freezes and holds happen on the way.

Pass-through
------------

``node_in_*`` goes through stage A in the west quarter and stage B in the east quarter to ``node_out_*``. The two valid
flops load every cycle, ungated and without reset, so a single beat never repeats and the valid bits are known two
cycles after ``node_in_valid`` is. Only the 512 data flops of each stage are clock-gated by valid. The pass-through
ignores ``rst_n``, is never frozen and always takes exactly two cycles, since traversal's bus has no ready. Its wires
need a band of horizontal tracks, and its stages need flop sites, across the whole width.

Size
----

``LANES`` was planned at 16, and 6 to 20 is accepted. Before any synthesis the plan estimated about 89,000 cells at
16 lanes and expected about 12 lanes to come nearest the requirements' 82,000 placed cells. That count was an
estimate, and synthesis showed that the lanes hardly move it. We set ``LANES`` to 6, the setting nearest 82,000.
The specification's limits plan the requirements' 82,000 cells, and sign-off's size check holds the synthesized
netlist, buffers and ties aside, to 1.5 times that, 123,000 cells. The sizes measured at 6 lanes are:

.. list-table::
   :header-rows: 1

   * - Size at 6 lanes
     - Cells
     - Run
   * - synthesized, SRAMs aside, release 1.0
     - 107,630, of them 28,739 registers
     - synthesis of run f14 (commit 88a68ad)
   * - placed after routing and the ECO round, without taps, fill, decaps and SRAMs, release 1.0
     - 139,936
     - f14
   * - synthesized, SRAMs aside, release 1.1
     - 92,894, of them 28,740 registers
     - synthesis of runs f17 and f18
   * - placed after routing and the ECO round, without spare cells, taps, fill, decaps and SRAMs, release 1.1
     - 119,090, and 1,422 spare cells
     - f18

The synthesized count of release 1.0 sat just under the sign-off's capacity on this machine, about 110,000
synthesized cells in one level on ASAP7. Every later change must stay under it, since the design has no partition
to move cells into. Release 1.1 put the decoder's registers behind clock gates, which took their hold
multiplexers out of the netlist, and leaves about 17,000 cells of room (:doc:`../runs/power_and_cells`).

The cells go mostly to storage. Of the 107,630 synthesized cells, 28,739 are flops, 21,916 inverters (most of them
behind the flops, whose kit cells have only an inverted output), 2,278 clock gates, 280 buffers, 132 tie cells and
54,285 other logic. Layout adds the clock trees, timing repair, hold buffers and a buffer at each port
(:doc:`../runs/cell_count` splits both counts). By unit, the decoder's four contexts, scheduler and pre-decoder, the
tags and the front end's flops set the count, not the lanes.

A lane costs about 940 cells: ``kl_lane`` synthesized on its own, with the project's libraries and clock, has 942
cells and 210 registers. In the whole netlist the count does not follow the lanes steadily, because the scheduler's
per-lane logic and synthesis's choices change with the lane count:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Lanes
     - Cells
     - Registers
     - Cell area (um2, without SRAMs)
   * - trial RTL
     - 16
     - 105,562
     - 27,549
     - 16,297
   * - trial RTL
     - 8
     - about 102,000
     - --
     - --
   * - frozen RTL, at the freeze
     - 6
     - 108,164
     - 28,739
     - 16,806
   * - frozen RTL, f14's synthesis
     - 6
     - 107,630
     - 28,739
     - 16,424
   * - frozen RTL
     - 7
     - 109,583
     - 28,993
     - 16,651
   * - frozen RTL
     - 8
     - 107,945
     - 28,946
     - 16,507

The 7- and 8-lane netlists come from the same synthesis script as f14's (:doc:`../runs/lane_cost`). At 6
lanes the decoder finishes 26.7 microvertices a cycle on misses, 4.45 a lane against the 4 required.

Floorplan
---------

The outline is fixed at RTL freeze from the frozen netlist at 6 lanes: 16,806 um2 of cells, 2,097 um2 more once
the 28,739 flops become scan flops, and 16,854 um2 of SRAMs (eight of 16.72 x 84 um and eight of 16.72 x 42 um).
At 62% utilization that asks for a core of 57,671 um2, which is 303.8 by 189.9 um at 1.6 to 1. The width is
rounded up to 20 sites and the height to whole rows, with the staging row's pins on M4 tracks, which gives a core
of 304.56 by 191.16 um (61.4% starting utilization) and a die of 306.72 by 193.32 um (59,295 um2, 1.59 to 1) with
1.08 um margins. ``scripts/floorplan.py`` holds the frozen areas, so a later netlist keeps the same outline.

.. list-table::
   :header-rows: 1

   * - Band, bottom to top
     - Height
     - Contents
   * - south band
     - about 16 um
     - pass-through stages and tracks, register port, resets, scan and clock entry
   * - cache row
     - 84 um
     - eight 256x128 SRAMs upright in four mirrored pairs, lanes and bank logic in the pin channels
   * - middle channel
     - about 31 um
     - decoder: scheduler, pre-decoder, level buffers, broadcast drivers
   * - staging row
     - 42 um
     - eight 256x64 SRAMs upright in four mirrored pairs, flush with the north edge under the L1 pins, the
       contexts' residual buffers in the pin channels

The band heights follow from the units' areas. Four contexts hold about 10,800 flops (about 3,900 um2 of scan flops),
which the middle channel and the staging channels share at about 62% density. The south band holds only about
600 um2 of cells, and the pass-through's 512 wires need about 14 um of M4 and M6 tracks.

A west column of about 45 um holds the hit front end, and an east column of about 27 um the packer. SRAMs stand
upright (R0 or MY) with their pins facing the channel of their pair, about 20 um wide, and lie flush with a core
edge or at least 14 um from it, since shorter rows get no taps. Over an SRAM, M6 is the only horizontal signal
layer, and it carries the row bus and the freeze wires. The pass-through's 513 pins on each side take the lowest
60 um or so of the west and east edges on M4 and M6, at two tracks or more apart.

The power grid straps M8 and M9 over M1 and M2 rails, sized for 3% static drop per rail at the workload's power, with
3.5 mW on each 256x128 SRAM and 2 mW on each 256x64. Over the SRAMs it joins their M4 pins through M5 and leaves M6 to
signals. ``clk`` enters at the middle of the south edge. SRAM clock pins hang on the register tree, and port
registers stay within 30 ps of the mean arrival.

Verification
------------

A Python reference model, written from :doc:`interface`, is bit-exact and generates the test cases. Two small Murphi
models check the miss and replay protocol and the tag and edge-agreement pipeline cycle by cycle
(:doc:`protocol`). The top-level testbench is written from the specification by an engineer who did not write the
RTL (:doc:`verification`). Its workload prints the figures that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Bound
   * - ``cached_hits_per_cycle``
     - hits accepted per cycle over 2,000 cycles of all-cached hits, ``isect_ready`` high
     - at least 1.0
   * - ``miss_vertices_per_cycle``
     - microvertices of finished lattices per cycle, steady back-to-back depth-5 misses, L1 at one line a cycle
     - at least 4 per lane at 6 and 16 lanes; 65 to 72 a cycle at 20 lanes
   * - ``lanes``
     - the ``LANES`` setting
     -
   * - ``hit_latency_cycles``
     - largest acceptance-to-row latency of a cached hit without contention
     - at most 18
   * - ``node_latency_cycles``
     - pass-through latency seen at the ports
     - exactly 2
