Kalimba-LOD interface
=====================

Kalimba-LOD takes hit records from traversal, picks a decode depth for each, and returns one row of decoded
micromesh displacements per hit to the intersection unit. It fetches compressed blocks from L1 on a cache miss,
is programmed through a request/acknowledge register port, and carries traversal's node-return bus across the
block in exactly two cycles. This document gives everything that is seen at the ports and registers, and is the
reference for the testbench and the reference model (``model/kalimba_model.py``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 709 ps (1.41 GHz). Every port but the register port is synchronous to its rising edge.
   * - ``cfg_clk``
     - in
     - Register port clock, 2.857 ns (350 MHz), asynchronous to ``clk``. It may stop while no access is in
       progress and neither reset is asserted.
   * - ``rst_n``
     - in
     - Active-low reset of the ``clk`` domain. Asynchronous at the pin, and synchronized to ``clk`` by two flops on
       both assertion and release.
   * - ``cfg_rst_n``
     - in
     - Active-low reset of the ``cfg_clk`` domain, handled the same way.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Held at 1 during scan test. It bypasses the reset synchronizers, so that the tester controls both resets. Held at 0 in functional operation.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - Scan chains. Chains 0 to 30 hold ``clk`` registers and chain 31 holds ``cfg_clk`` registers.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles, and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles. The
lengths hold for both clocks at their rated periods. Both clocks must run during a reset. The lengths cover the two synchronizer stages, the local reset register that the
cache, the decoder, the packer and the L1 port keep a cycle behind them, the synchronous clear of every pipeline
register and the return of the register port's internal request and acknowledge levels to idle.

Effect of ``rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``clk`` domain enters reset at a rising edge of ``clk``, two or three edges after ``rst_n`` falls (two
  synchronizer stages), and leaves it two or three edges after ``rst_n`` rises. ``hit_ready``, ``isect_valid``,
  ``l1_req_valid`` and ``l1_rsp_ready`` go low at the edge at which the domain enters reset and stay low until it
  leaves, so they only ever change just after a rising edge of ``clk``, never between edges. Traversal and the
  intersection unit keep running through our reset. No hit, row or L1 line is transferred while the domain is in
  reset. A transfer in the cycles between ``rst_n`` falling and the domain entering reset is an accepted transfer,
  and is then dropped as below.
* Every hit that was accepted and has not yet left as a row beat is dropped. Its row is never sent.
* The cache, the edge table, the miss queue and the settings return to their reset state (all slots invalid,
  all edge entries empty, the register values of the register table).
* Outstanding L1 requests are forgotten. Integration requirement: the L1 side of the link is reset by the same
  ``rst_n``, so no line is returned for a request that was made before the reset.
* A register access that has not been acknowledged when ``rst_n`` falls is performed after the release, so a
  write takes effect on the reset values. ``reg_ack`` rises only after the release. The fall reaches
  ``reg_ack``'s own register through the ``cfg_clk`` copy, so a fall shortly before the edge at which ``reg_ack``
  rises, by less than that path's delay plus the register's setup time, counts as a fall after the acknowledge.
* An access whose ``reg_ack`` rose before ``rst_n`` fell is complete and is not performed again, so a write it made
  is lost with the other settings. ``reg_ack`` stays high until ``reg_req`` falls and then falls as in any handshake.
* The pass-through ignores ``rst_n`` and keeps its two-cycle latency throughout.

Effect of ``cfg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``cfg_clk`` domain enters reset two or three ``cfg_clk`` edges after ``cfg_rst_n`` falls. ``reg_ack`` goes
  low at that edge and stays low until the reset is released and the internal handshake is idle.
* An invalidation that has reached the ``clk`` side is still applied, but never acknowledged. The ``clk`` side
  sees the internal request fall within the minimum ``cfg_rst_n`` length, so the next rising request is a new
  access. It is performed after the pending invalidation and acknowledged on its own.
* A register access in flight may or may not be performed. The settings in the ``clk`` domain keep their values.
* The hit, intersection, L1 and pass-through interfaces carry on unaffected.

Hit link (west edge)
--------------------

``hit_valid``, ``hit_ready`` and ``hit_data[255:0]``. A record is transferred at a rising edge of ``clk`` where both
``hit_valid`` and ``hit_ready`` are high. ``hit_ready`` comes straight from a register, so it does not depend on
``hit_valid`` in the same cycle. The sender may change or drop ``hit_valid`` at any time.

.. list-table:: Hit record
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:0
     - ``distance``, hit distance along the ray
     - FP32
   * - 63:32
     - ``cone_width``, cone width at the ray origin
     - FP32
   * - 95:64
     - ``cone_spread``, cone width growth per unit distance
     - FP32
   * - 127:96
     - ``edge_length``, edge length of the subtriangle
     - FP32
   * - 143:128
     - ``u``, barycentric
     - UNORM16
   * - 159:144
     - ``v``, barycentric
     - UNORM16
   * - 179:160
     - ``subtri``, subtriangle index
     - unsigned 20
   * - 199:180
     - ``nbr0``, neighbor across edge 0
     - unsigned 20, ``0xFFFFF`` for none
   * - 219:200
     - ``nbr1``, neighbor across edge 1
     - unsigned 20, ``0xFFFFF`` for none
   * - 239:220
     - ``nbr2``, neighbor across edge 2
     - unsigned 20, ``0xFFFFF`` for none
   * - 255:240
     - ``hit_tag``, returned with the row, and may repeat
     - unsigned 16

Intersection link (east edge)
-----------------------------

``isect_valid``, ``isect_ready`` and ``isect_data[511:0]``. A beat is transferred at a rising edge where both are high.
Once ``isect_valid`` is high it stays high, with ``isect_data`` unchanged, until the beat is taken. ``isect_ready``
may change in any cycle. While it is low the block runs on until a second beat waits behind the one at the output,
and from the next cycle holds its pipeline. Hits are then accepted only while the input skid has room.

.. list-table:: Row beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``hit_tag`` of the hit
   * - 35:16
     - ``subtri``
   * - 38:36
     - ``depth``, the decode depth d, 0 to 5
   * - 44:39
     - ``row``, row index r, 1 to 2^d
   * - 50:45
     - ``count``, r + 1
   * - 63:51
     - zero
   * - 64 + 11i + 10 : 64 + 11i
     - displacement i of the row, i = 0 to 32, UNORM11. Entries at or beyond ``count`` are zero.
   * - 511:427
     - zero

Every accepted hit returns exactly one beat. Beats of different hits may leave in any order. A cached hit
returns its beat within 18 cycles of its acceptance when ``isect_ready`` stays high and no other hit is ahead of
it.

L1 request (north edge)
-----------------------

``l1_req_valid``, ``l1_req_ready``, ``l1_req_addr[33:0]`` and ``l1_req_id[4:0]``. A request is transferred where both
valid and ready are high. Once ``l1_req_valid`` is high it stays high with address and id unchanged until taken.
``l1_req_addr`` is a 64-byte line address. Each request asks for the two lines ``l1_req_addr`` and
``l1_req_addr + 1``, which hold one compressed block. An id is never reused before both lines of its earlier
request have returned. While ``l1_req_ready`` is low the block may stop accepting hits, cached ones included.

L1 return (north edge)
----------------------

``l1_rsp_valid``, ``l1_rsp_ready``, ``l1_rsp_id[4:0]``, ``l1_rsp_last`` and ``l1_rsp_data[511:0]``. A line is
transferred where both valid and ready are high. ``l1_rsp_ready`` comes from a register. The two lines of one
request return in order, the first with ``l1_rsp_last`` low and the second with it high. Lines of different
requests may interleave and return in any order.

Pass-through (west to east)
---------------------------

``node_in_valid`` and ``node_in_data[511:0]`` on the west edge, ``node_out_valid`` and ``node_out_data[511:0]`` on
the east edge. ``node_out_valid`` equals ``node_in_valid`` two ``clk`` cycles earlier, in every cycle, once
``node_in_valid`` has been known for two cycles. ``node_out_data`` equals ``node_in_data`` two cycles earlier
whenever ``node_out_valid`` is high. It is not defined while ``node_out_valid`` is low. There is no ready.
Neither reset affects the pass-through.

Register port (south edge)
--------------------------

``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[3:0]``, ``reg_wdata[31:0]`` and ``reg_rdata[31:0]``, all
synchronous to ``cfg_clk``. An access is a four-phase handshake:

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. These hold until
   ``reg_ack`` rises.
2. The block performs the access in the ``clk`` domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
   while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next access may start in the cycle after ``reg_ack`` is seen low.

A read or a write takes about 4 ``cfg_clk`` cycles plus 4 ``clk`` cycles from ``reg_req`` to ``reg_ack``. An
``INVALIDATE`` is acknowledged once its token has passed edge agreement, about 8 ``cfg_clk`` cycles on an idle
block, and later while the pipeline is frozen or the front end holds.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0
     - ``ID``
     - read
     - ``0x4B4C_00nn``
     - Bits 31:16 read ``0x4B4C``, bits 7:0 the number of decode lanes (``nn``). Writes are ignored.
   * - 0x1
     - ``LOD_BIAS``
     - read/write
     - 0
     - Bits 3:0 are a two's complement bias from -8 to 7, added to the computed depth. Other bits read 0.
   * - 0x2
     - ``BLOCK_BASE``
     - read/write
     - 0
     - Line address bits 33:2 of compressed block 0. Block ``s`` lies at line ``{BLOCK_BASE, 2'b00} + 2s``, modulo 2^34.
   * - 0x3
     - ``INVALIDATE``
     - write
     - --
     - Any write empties the cache and the edge table. Reads return 0.

Other addresses read 0 and ignore writes.

Ordering of register writes and hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit uses the ``LOD_BIAS`` and ``BLOCK_BASE`` values current when it is accepted on the hit link. A hit whose
``BLOCK_BASE`` differs from that of the hit before it empties the cache, but not the edge table, before its lookup,
so every row is decoded from its own hit's base. A write applies to
every hit accepted after ``reg_ack`` rises, and to none accepted before ``reg_req`` rises. A hit accepted between the
two may see either value. An invalidation is applied between two hits. Hits accepted before ``reg_req`` rises use
the old cache and edge table, hits accepted after ``reg_ack`` rises find both empty, and hits in between may see
either. A fill in flight at the invalidation completes and serves the hits already waiting on it, and its lattice
is then discarded. Until then its slot matches no new hit and is not chosen as a victim, so its L1 id is not reused
while the request is outstanding. A new hit on the same subtriangle misses and starts a fill of its own.

Function
--------

The reference model (``model/kalimba_model.py``) is the exact definition. This section states it in words.

Floating point
~~~~~~~~~~~~~~

FP32 operations round to nearest, ties to even. A subnormal input is read as zero of the same sign, and a result
whose magnitude, rounded to 24 significant bits with an unbounded exponent, is below 2^-126 is flushed to zero of
the same sign. Any NaN result is the quiet NaN
``0x7FC00000``. An infinity times zero and the sum of opposite infinities are NaN.

Decode depth
~~~~~~~~~~~~

1. ``w = fadd(fmul(cone_spread, distance), cone_width)``, each operation rounded.
2. For ``d`` = 0 to 5, ``L_d`` is ``edge_length`` scaled by 2^-d, exactly, with a result below the normal range
   flushed to zero. ``d0`` is the smallest ``d`` with ``L_d <= w`` in IEEE comparison (false when either side is NaN,
   and -0 equals +0). If there is none, ``d0`` is 5.
3. ``d = clamp(d0 + LOD_BIAS, 0, 5)``.
4. The row is the one that holds the base of the microtriangle containing the hit. With ``n = 2^d``, the strip
   row is ``r0 = n - ((v * n) >> 16)``. The fractional parts ``fu = (u * n) mod 2^16`` and ``fv = (v * n) mod 2^16``
   tell an upright microtriangle (``fu + fv <= 2^16``, base on row ``r0``) from an inverted one (``fu + fv > 2^16``,
   base on row ``r0 - 1``). The row is ``r0 - 1`` when the microtriangle is inverted and ``r0 > 1``, and ``r0``
   otherwise, so it lies between 1 and 2^d. Strip 1 holds no inverted microtriangle, and a hit with
   ``u + v > 1`` lies outside the subtriangle.

   For example, at depth 1 a hit at u = 0.1, v = 0.33 lies in the upright corner microtriangle and returns row 2,
   while a hit at u = 0.33, v = 0.33 lies in the inverted centre microtriangle and returns row 1.

Edge agreement
~~~~~~~~~~~~~~

The edge table holds the depth of the 32 subtriangles most recently entered into it, in the order in which hits
were accepted. For each hit, in that order:

1. For each edge ``e``, the agreed level ``a_e`` is ``min(d, level(nbr_e))`` if ``nbr_e`` is in the table, and ``d``
   otherwise. A neighbor index of ``0xFFFFF`` never matches an entry.
2. If ``subtri`` is in the table its level becomes ``d``. Otherwise ``subtri`` replaces the entry written longest ago
   (entries are written in turn), with level ``d``. Rewriting the level of an entry does not make it younger.

Compressed block
~~~~~~~~~~~~~~~~

A block is 1,024 bits, line 0 holding bits 511:0 and line 1 bits 1023:512.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0, 21:11, 32:22
     - anchors A0, A1, A2, UNORM11
   * - 40 + 16(n-1) + 2 : 40 + 16(n-1)
     - ``shift_n`` of level n = 1 to 5
   * - 48 + 16(n-1) + 7 : 48 + 16(n-1)
     - ``bias_n`` of level n, two's complement
   * - 151:128
     - level 1 residuals, 3 of 8 bits
   * - 205:152
     - level 2 residuals, 9 of 6 bits
   * - 325:206
     - level 3 residuals, 30 of 4 bits
   * - 541:326
     - level 4 residuals, 108 of 2 bits
   * - 949:542
     - level 5 residuals, 408 of 1 bit
   * - other bits
     - unused

Residual j of a level lies at the level's first bit plus j times its width. Residuals are numbered in the order of
the level's new vertices (row by row, then by position in the row).

Lattice
~~~~~~~

Level n has rows 0 to 2^n, and row R holds the vertices (R, K) for K = 0 to R. Vertex (R, K) of level n is vertex
(2R, 2K) of level n+1. The anchors are A0 at (0, 0), A1 at (1, 0) and A2 at (1, 1) of level 0. A new vertex of
level m, that is one with R or K odd, has two parents in level m-1:

.. list-table::
   :header-rows: 1

   * - R
     - K
     - parents (in level m coordinates)
   * - odd
     - even
     - (R-1, K) and (R+1, K)
   * - even
     - odd
     - (R, K-1) and (R, K+1)
   * - odd
     - odd
     - (R-1, K-1) and (R+1, K+1)

Its value is ``((p0 + p1 + 1) >> 1) + ((residual + bias_m) << shift_m)`` modulo 2^11, where the residual is the
level-m field read as unsigned and ``bias_m`` is sign-extended. Edge 0 is the side K = 0, edge 1 the side R = 2^m
and edge 2 the side K = R. On a new vertex of level m that lies on edge ``e`` with ``a_e < m``, the second term is
dropped and the value is the prediction alone.

Row beat content
~~~~~~~~~~~~~~~~

The beat carries row ``r`` of the level-``d`` lattice decoded with the hit's agreed levels, displacement i being
vertex (r, i).
