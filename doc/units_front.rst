Front end
=========

The front end takes a hit record from the west port, computes its decode depth and row, and agrees its three edges
with recently seen subtriangles before the tag stage sees it. It is a straight pipeline of eight stages, from the
port skid in cycle 1 to the edge agreement register in cycle 8. Every stage after the skid loads only when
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
scaled by 2^-d for d = 0 to 5, then picks the row that holds the base of the hit's microtriangle. All its arithmetic follows the specification's floating-point rules: subnormal inputs
read as zero, rounding is to nearest even with an unbounded exponent, a result below the normal range is flushed
to zero, and every NaN result is ``0x7FC00000``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 2
     - 24 partial products of the significands reduced to eight rows by three levels of carry-save adders
       (``kl_fp_mul``), exponent sum and special cases
   * - 3
     - four more levels of carry-save adders down to a sum and a carry row. Beside it, the strip row at each
       depth and whether the hit lies in an inverted microtriangle
   * - 4
     - carry-propagate add, normalization by one bit, rounding, flush and overflow. Beside it, the row at each
       depth
   * - 5
     - both significands aligned to the other's exponent with guard, round and sticky bits and one of them chosen
       by the exponent order, and the exact difference of operands whose exponents differ by at most one
       (``kl_fp_add``). Beside it, for each natural depth, the depth after bias and clamp and its row
   * - 6
     - add or subtract with one bit of normalization and rounding, or the leading zeros of the exact difference
       counted and shifted out. Beside it, the edge length's class and the depth at which it flushes to zero
   * - 7
     - natural depth from one comparison ``L_0 <= w`` (``kl_fp_less_equal``), the exponent difference and one
       significand comparison, then the depth and row selected

A subtraction of operands whose exponents differ by two or more loses at most one leading bit, and one whose
exponents differ by at most one is exact whenever it cancels a bit. We use this to split the add into a far path
with rounding and a close path with a leading-zero shift, and the close difference is formed already in cycle 5.
With equal exponents the borrow of the close difference orders the operands, so the add needs no magnitude compare.
The multiply registers only the bits that its carry-save rows can set after three levels, 223 flops in all.

The last stage does not compare the width with six scaled edge lengths. When ``L_0 <= w`` holds, the natural depth is
0 whatever the operands are. Otherwise only a positive normal edge length can fit at a deeper level, because
scaling keeps a negative, zero, infinite or NaN edge length on the same side of the width. For a positive normal
edge length with exponent ``eE`` and a positive normal width with exponent ``eW``, ``L_d <= w`` first holds at
``d = eE - eW``, or one deeper when the edge length's significand is the larger one, and ``L_d`` is flushed to zero
from ``d = eE`` on. The natural depth is the lower of the two, and 5 when neither is reached. A zero width is met
only by the flushed length, at ``d = eE`` when that is at most 5. For example, an edge length of 1.5 and a width of
0.25 have an exponent difference of 2 and a larger edge significand, so ``d0 = 3`` (``L_3 = 0.1875``).

The row at depth ``d`` comes from the strip between rows ``r0 - 1`` and ``r0``, with ``r0 = 2^d - ((v << d) >> 16)``.
The low ``16 - d`` bits of ``u`` and ``v`` place the hit within its cell, and when they sum to more than one cell
the hit lies in the inverted microtriangle, whose base is row ``r0 - 1`` (never below row 1). All six rows are
computed in cycles 3 and 4 and the depth picks one, so the row costs no time in the last stage.

The footprint unit and the edge agreement take the synchronized reset through one register of their own, so the
block-wide reset tree drives one flop in each rather than every valid flop. They enter and leave reset one edge after
the rest of the ``clk`` domain, which is still before the hit port can hand them a hit after the release.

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
table. In cycle 8 the unit then only ORs the matched levels, takes the minimum and decodes the write enables from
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
``clk`` side then raises an acknowledge level, which crosses back through two flops and sets ``reg_ack``. The
``cfg_clk`` side drops its request in the cycle after ``reg_ack`` rises, without waiting for ``reg_req`` to fall, and
``reg_ack`` falls once both ``reg_req`` and the returning acknowledge are low. ``reg_rdata`` loads the hold register
at the edge at which ``reg_ack`` rises, and also while ``reg_ack`` is held back by a ``clk``-domain reset.

A reset of either domain alone needs care, because the other domain keeps its state. The ``cfg_clk`` side has its own
synchronizer of the ``rst_n`` pin, whose output falls as soon as ``rst_n`` falls and rises two ``cfg_clk`` edges
after the release. ``reg_ack``'s register takes the returning acknowledge only while that output is high, and it is
the only register that samples it. The request's drop and the read data load follow from ``reg_ack`` or from
signals that change only at ``cfg_clk`` edges, so when ``rst_n`` falls close to an edge, every register of the
port agrees on whether the access was acknowledged. An access whose ``reg_ack`` rose is complete and is never
repeated. Any other access in flight when ``rst_n`` falls keeps its request, is performed by the ``clk`` side after
the release, on the reset values, and is acknowledged then. The returning acknowledge of an access performed
just before the reset is cleared by the ``clk`` side's reset and has left the synchronizer well before the
``cfg_clk`` copy is released, within the minimum length of ``rst_n``. A ``cfg_rst_n``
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

``kl_sync`` is a two-flop synchronizer with an asynchronous clear. ``kl_reset_sync`` passes the reset pin through two
flops of its own clock, so its output both asserts and releases at a clock edge, and every handshake output of the
domain changes only just after an edge. It passes the reset pin straight through in ``test_mode`` so that the tester
controls reset. Its two flops have an asynchronous clear that only ``test_mode`` enables, and the output is
``synced | (test_mode & rst_in_n)``, so with ``test_mode`` held at 0 timing sees the pin only at the first flop's
data input. The parameter ``ASYNC_ASSERT`` keeps the clear on the raw pin in every mode, for a user that must act on
the reset before the next edge of its clock. ``kl_clock_gate`` instantiates the kit's latch-based clock gate
``ICGx1_ASAP7_75t_L``, with ``scan_en`` on its test enable so that gated flops shift during scan.

Verification
------------

The scripts in ``tests/units`` check each unit on its own. ``fp_units.py`` runs a million operand pairs, random and
near the special cases, through the multiply and the add and compares them with the reference model.
``front_units.py`` runs hits through the hit port, footprint and edge agreement with random gaps, freezes, holds and
invalidations, and checks every depth, row and agreed edge against the model, and that each invalidation token
follows every hit accepted before its request. ``regs_units.sh`` checks every register
and resets each domain alone, and both together, at random points of an access. ``make regs-skew`` runs a netlist
of the register port with a different delay ahead of each flop's data input and drops ``rst_n`` close to each
edge of an access (:doc:`verification`, Known gaps). ``node_pipe_units.sh`` checks the
two-cycle latency of the pass-through.
