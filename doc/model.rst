Reference model and test cases
==============================

The reference model (``model/kalimba_model.py``) is a bit-exact Python description of what Kalimba-LOD returns
for each hit. It computes the decode depth, the row, the agreed edge levels and the decoded row exactly as the
function section of :doc:`interface` states, and packs the row beat. It knows nothing of timing. Hits are taken
one at a time in acceptance order, and register writes are applied between them. The testbench checks the design
against beats that this model computed beforehand, which ``model/gen_cases.py`` writes into ``tests/cases/``.

The model
---------

FP32 arithmetic is done on integers. ``fmul`` and ``fadd`` form the exact result and round it once to 24
significant bits, ties to even, with an unbounded exponent. A subnormal input is read as zero of its sign, and a
rounded result below 2^-126 becomes zero of its sign. This is the IEEE 754 rule of tininess after rounding, so a
product of exactly 2^-126 - 2^-150 (``0x3F7FFFFF`` times ``0x00800000``) is flushed to zero although rounding into
the subnormal range would give 2^-126. Every NaN result is ``0x7FC00000``.

The edge table is a list of 32 entries with a write pointer. A subtriangle that is already in the table only has
its level rewritten, so its entry keeps its age, and a new subtriangle takes the entry under the pointer. The
lookups of a hit happen before its own update, so a hit that names itself as a neighbor sees its previous level.
A neighbor index of ``0xFFFFF`` never matches.

A new vertex of level m uses the residuals, ``bias_m`` and ``shift_m`` of level m, and its residual term is
dropped when it lies on an edge whose agreed level is below m. The model decodes the lattice level by level in
the residual order and keeps finished lattices in a dictionary, so a long stream of repeated hits runs quickly.

``KalimbaModel`` holds the settings and the edge table and takes one hit record at a time. It is given a function
that returns the 512-bit content of an L1 line. The cache is not modelled, because it does not change any result.
A hit whose ``BLOCK_BASE`` differs from that of the hit before it empties the cache before its lookup, so the model
decodes every hit from its own base. The generated streams still write ``INVALIDATE`` right after every write of
``BLOCK_BASE``.

Case files
----------

``python3 model/gen_cases.py`` writes every file in ``tests/cases/`` in about a second, from fixed seeds. Each file
starts with a comment line that names its generator. Every file is plain ``$readmemh`` input with one value a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Content
   * - ``l1_addr.hex``
     - 9 hex digits
     - 34-bit line address of L1 line i
   * - ``l1_data.hex``
     - 128 hex digits
     - 512-bit content of line i, most significant digit first
   * - ``l1_count.hex``
     - 8 hex digits
     - number of lines
   * - ``NAME_cmd.hex``
     - 68 hex digits
     - one command: bits 271:264 the kind, bits 255:0 the payload
   * - ``NAME_exp.hex``
     - 128 hex digits
     - the expected row beat of each hit command, in command order
   * - ``NAME_len.hex``
     - 8 hex digits
     - number of commands, then number of hits

Both lines of every block that a scenario fetches are present in ``l1_*.hex``. The blocks are random, with every
unused bit set at random, and with level shifts from 0 to 3 so that the displacements vary.

.. list-table:: Commands
   :header-rows: 1

   * - Kind
     - Payload
     - Testbench action
   * - 0x00
     - 256-bit hit record
     - send on the hit link
   * - 0x01
     - bits 3:0 register address, bits 63:32 data
     - register write
   * - 0x02
     - none
     - wait until the rows of all earlier hits have returned, then idle for 20 cycles

A register write always lies between two quiesce commands, so the order of writes and hits is exact. The hit tags
count up from a different start in each scenario and are unique within any 4,096 consecutive hits. Every scenario
begins by writing ``LOD_BIAS`` = 0, its own ``BLOCK_BASE`` and ``INVALIDATE``, so the beats do not depend on what
ran before it.

.. list-table:: Scenarios
   :header-rows: 1

   * - Name
     - Hits
     - Content
   * - ``cached``
     - 2,422
     - 22 warm-up hits on 22 keys, a quiesce, then 2,400 hits that reuse those keys, for the cached throughput
       figure. The warm-up runs in order of increasing depth, so each key is final on its first hit.
   * - ``miss``
     - 160
     - depth-5 hits on distinct subtriangles without neighbors, for the decode rate figure
   * - ``random``
     - 1,500
     - 60 subtriangles in a strip with real neighbors, FP32 fields with zeros, subnormals, infinities, NaNs, ties
       and exact depth boundaries, register writes of every kind between quiesces, including three base changes
   * - ``edges``
     - 169
     - neighbors at lower, equal and higher levels, replacement after 32 newer entries, a level rewritten just
       before its neighbor's hit, hits that are their own neighbors, and invalidation of the table
   * - ``depths``
     - 226
     - every row of every depth with and without decimated edges, each reached from an upright or an inverted
       microtriangle with the hit at a corner or inside it, and every ``LOD_BIAS`` value with its unused bits set

``python3 model/gen_cases.py --trace DIR`` also writes a readable line per command (depths, row, agreed levels and
line address) into ``DIR``, which helps when a beat mismatches.

Self-checks
-----------

``python3 tests/test_model.py`` runs the model's own checks and exits with 1 on any failure. It compares ``fmul``
and ``fadd`` with numpy's float32 on random operands, of which about 15,000 are exact ties, and checks products
near 2^-126 against a separate rational implementation. It checks the depth against float32 arithmetic, the row
choice for every ``v`` on the edge ``u = 0``, the worked example of the row rule in :doc:`interface`, and the row of
random points inside the subtriangle at every depth against the microtriangles that contain them, found by
enumerating all of them, the lattice against a second decoder written vertex by vertex from the rules (counts,
anchors at the corners, nesting of levels and the prediction alone on decimated edges), the edge table, the
packing, and that the case files it writes are current and replay to the same beats. ``--plant-fault`` makes the
rounding take ties away from zero, and the run must then fail.
