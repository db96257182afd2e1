Integration notes
=================

Kalimba-LOD is delivered as one hard macro, ``kalimba_lod``, one for each ray-tracing core. This page lists what the
chip needs to know to place it, connect it and time it. The ports and their behaviour are specified in
:doc:`interface`, and the physical plan in :doc:`plan`.

Views
-----

``make views`` writes the hand-off views into ``build/kalimba_lod/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``kalimba_lod.gds``
   * - abstract
     - ``kalimba_lod.lef``
   * - timing, one file per corner
     - ``kalimba_lod_slow.lib``, ``kalimba_lod_typical.lib``, ``kalimba_lod_fast.lib``
   * - netlist
     - ``kalimba_lod.v``
   * - parasitics
     - ``kalimba_lod.spef``
   * - constraints
     - ``constraints/kalimba_lod.func.sdc`` and ``kalimba_lod.shift.sdc``

Each Liberty view is written in a session that has only its own corner loaded, and from constraints without the
port driver, so the driver is not counted twice at the chip level. Timing of the SRAMs rests on the kit's typical
view only, so every figure that includes an SRAM arc is an estimate.

Placement and pins
------------------

The hit link and the pass-through input are on the west edge, the intersection link and the pass-through output on
the east edge, the L1 request and return on the north edge, and the register port, clocks, resets and scan on the
south edge. The pass-through pins take the lowest part of the west and east edges, so that traversal's bus can
cross the macro in a straight line. Signal pins are on M4 to M7. The macro routes signals on M1 to M7, and M8 and M9
carry only its power grid, which the chip's grid joins from above.

Clocks and resets
-----------------

``clk`` (709 ps) and ``cfg_clk`` (2.857 ns) are asynchronous. Both enter at the middle of the south edge. Each reset
is asynchronous at the pin and synchronized inside, so the chip can drive it from any source. The minimum reset
lengths are in :doc:`interface`.

Integration requirement: the L1 side of the L1 request and return link must be reset by the same ``rst_n`` as this
block. The block forgets its outstanding requests at a reset and reuses their ids afterwards, so a line returned for
a request made before the reset would be taken as the answer to a new request.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's port registers.
Every input lands in a register and every output leaves one, with no logic in between, except ``isect_ready`` and
``l1_req_ready``, which drive the load enables of their output registers directly.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
   * - hit link
     - 320 ps
   * - intersection link and its ready
     - 285 ps
   * - L1 request and return
     - 390 ps
   * - pass-through
     - 355 ps
   * - register port (``cfg_clk``)
     - 1.4 ns
   * - every port in the shift mode
     - 4 ns

Test
----

The block has 32 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 30 hold ``clk`` registers and chain 31
holds ``cfg_clk`` registers. In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. The
ASAP7 scan flop has only an inverting output, so a chain may invert the data that passes through it. The chains
are ordered by location and again by clock-tree leaf after the tree is built, so patterns must take the chain
order and polarity from the final netlist that is handed over, not from an earlier one.
