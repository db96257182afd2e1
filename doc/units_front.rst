Front end
=========

The front end takes a hit record from the west port, computes its decode depth and row, and agrees its three edges
with recently seen subtriangles before the tag stage sees it. It is a straight pipeline of seven stages, from the
port skid in cycle 1 to the edge agreement register in cycle 7. Every stage after the skid loads only when
``front_run`` is high, which is ``freeze[0]`` low and the tag stage's registered ``front_hold`` low, so a stalled hit
stays in place and no bubble is squeezed out. The register port, the pass-through and the synchronizer and clock
gate wrappers are described at the end.

Hit port (``kl_hit_port``)
--------------------------

The hit port is a two-entry skid outside the freeze. The head entry drives the first footprint stage directly, with
no multiplexer after its register, and the second entry takes a record that arrives while the head is held.
``hit_ready`` is a register that says the second entry will be empty after the current edge, so the record already
in flight when the front end stops always finds room, and the port still accepts one record per cycle while the
pipeline runs.

Both entries load whenever they do not hold a record, and the head also loads when it is taken. Their load enables
therefore depend only on the occupancy flags and ``front_run``, never on ``hit_valid``, which arrives late from the
port. The settings a hit uses later (``LOD_BIAS`` and ``BLOCK_BASE``) are copied into the entry beside the record at
acceptance. A register write can then never reach a hit accepted before it, however long that hit is held.

An invalidation enters the pipeline at the hit port as a token in place of a hit, so it takes its place in the
order of acceptance. When the port first sees ``inv_req``, it counts the records in its skid, and the token is
handed on as soon as those records have gone ahead, in place of the next record. Records accepted later follow
the token. The token carries no record and travels down the front end as a flag beside the valid bits. It empties
the edge table as it leaves the last footprint stage and the tags as it leaves the edge agreement register, and
the tag stage then reports it to the register port with ``inv_apply``. Every hit accepted before the request
therefore uses the old table and cache, and every hit accepted after the acknowledge finds both empty, however long
either was held. The token costs one hit slot, and ``inv_req`` stays high until the token has arrived, so a request
sends exactly one token.

``hit_ready`` is cleared asynchronously by the synchronized ``rst_n``. The occupancy flags are cleared synchronously
and ``hit_ready`` rises at the first edge after the synchronized reset releases, which is the third edge after the
pin releases.

Footprint (``kl_footprint``)
----------------------------

The footprint unit computes ``w = cone_spread * distance + cone_width`` in FP32 and compares it with the edge length
scaled by 2^-d for d = 0 to 5. All its arithmetic follows the specification's floating-point rules: subnormal inputs
read as zero, rounding is to nearest even with an unbounded exponent, a result below the normal range is flushed
to zero, and every NaN result is ``0x7FC00000``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 2
     - 24 partial products of the significands reduced to a sum and a carry row by seven levels of carry-save
       adders (``kl_fp_mul``), exponent sum and special cases
   * - 3
     - carry-propagate add, normalization by one bit, rounding, flush and overflow
   * - 4
     - operands ordered by magnitude, the smaller significand aligned with guard, round and sticky bits, and the
       exact difference of operands whose exponents differ by at most one (``kl_fp_add``)
   * - 5
     - add or subtract with one bit of normalization and rounding, or the leading zeros of the exact difference
       counted and shifted out. Beside it, the six scaled edge lengths and, for each natural depth, the depth after
       bias and clamp and its row
   * - 6
     - six comparisons ``L_d <= w`` (``kl_fp_less_equal``), the first one that holds selects the depth and row

A subtraction of operands whose exponents differ by two or more loses at most one leading bit, and one whose
exponents differ by at most one is exact whenever it cancels a bit. We use this to split the add into a far path
with rounding and a close path with a leading-zero shift, and the close difference is formed already in cycle 4.
Only the flops for the fields still needed travel with the hit, and the row is chosen from six precomputed rows so
the last stage holds no arithmetic after its comparisons.

Edge agreement (``kl_edge_agree``)
----------------------------------

The edge table holds 32 entries of a valid bit, a 20-bit subtriangle index and a 3-bit level, in flops. A hit reads
the level of each neighbor found in the table, takes the lower of that level and its own depth as the agreed level
of the edge, and writes its own depth back into its entry. A subtriangle not yet in the table takes the entry that
a round-robin pointer names, and the pointer moves on. A re-seen subtriangle keeps its entry and only its level
changes. A neighbor index of ``0xFFFFF`` is never looked up, and an entry holding ``0xFFFFF`` is never found.

The whole update closes in one cycle because the search is done a cycle early. While a hit is in the last footprint
stage, its four indices (subtriangle and three neighbors) are compared with all 32 entries, and the four 32-bit match
vectors are registered beside the hit. The only entry that can change under them is the one written by the hit ahead
in the same edge, and for that entry the match is taken from a comparison with the writing hit's index instead of the
table. In cycle 7 the unit then only ORs the matched levels, takes the minimum and decodes the write enables from
registered vectors.

The invalidation token (``fp_inv``) clears every valid bit and the match vectors of the hit behind it in the edge
at which it leaves the last footprint stage. It writes nothing and is passed on as ``ea_inv``. The hit ahead of it
has already written the table, and the hit behind it searches the empty table, so the invalidation falls exactly
between them.

Register port (``kl_regs``)
---------------------------

The pins are registered on ``cfg_clk``. Address, direction and write data are held while an access is in progress,
and a request level crosses to ``clk`` through a two-flop synchronizer. The ``clk`` side performs the access in the
cycle it sees the request: a write updates ``LOD_BIAS`` or ``BLOCK_BASE``, a read copies the register into a hold
register, and a write to ``INVALIDATE`` raises ``inv_req`` until its token has reached the tag stage, which answers
with ``inv_apply``. The
``clk`` side then raises an acknowledge level, which crosses back through two flops and loads ``reg_rdata`` and sets
``reg_ack``. The ``cfg_clk`` side drops its request as soon as the acknowledge arrives, without waiting for
``reg_req`` to fall, and ``reg_ack`` falls once both ``reg_req`` and the returning acknowledge are low.

A reset of either domain alone needs care, because the other domain keeps its state. The ``cfg_clk`` side has its own
synchronizer of the ``rst_n`` pin, which clears the returning acknowledge synchronizer at once. An access in flight
when ``rst_n`` falls is therefore acknowledged only after the ``clk`` side has performed it again after the release,
on the reset values. An access already acknowledged has dropped its request and is never repeated. A ``cfg_rst_n``
alone drops the request, and the ``clk`` side lowers its acknowledge when it sees the request go away. That takes a
few ``clk`` cycles, well within the minimum length of ``cfg_rst_n``, so the handshake is idle when the ``cfg_clk``
side comes out of reset. An invalidation abandoned in this way is still applied, because its token may already be
in the pipeline, but it is not acknowledged. Its ``inv_req`` stays high until the token arrives, which keeps the
next access waiting, so a token can never acknowledge a later access.

Pass-through (``kl_node_pipe``)
-------------------------------

The node-return bus passes through two register stages, stage A near the west edge and stage B near the east edge.
The two valid flops load every cycle, without a clock gate and without a reset, so a single beat never repeats and
the valid bits are known two cycles after ``node_in_valid`` is. The 512 data flops of each stage are split into eight
groups of 64, each behind its own clock gate enabled by that stage's incoming valid, to keep every gated clock net
local. The pass-through has no reset and no freeze and always takes exactly two cycles.

Wrappers
--------

``kl_sync`` is a two-flop synchronizer with an asynchronous clear. ``kl_reset_sync`` asserts its output
asynchronously and releases it after two flops of its own clock, and passes the reset pin straight through in
``test_mode`` so that the tester controls reset. ``kl_clock_gate`` instantiates the kit's latch-based clock gate
``ICGx1_ASAP7_75t_L``, with ``scan_en`` on its test enable so that gated flops shift during scan.

Verification
------------

The scripts in ``tests/units`` check each unit on its own. ``fp_units.py`` runs a million operand pairs, random and
near the special cases, through the multiply and the add and compares them with the reference model.
``front_units.py`` runs hits through the hit port, footprint and edge agreement with random gaps, freezes, holds and
invalidations, and checks every depth, row and agreed edge against the model, and that each invalidation token
follows every hit accepted before its request. ``regs_units.sh`` checks every register
and resets each domain alone, and both together, at random points of an access. ``node_pipe_units.sh`` checks the
two-cycle latency of the pass-through.
