Integration notes
=================

Kalimba-LOD is delivered as one hard macro, ``kalimba_lod``, one for each ray-tracing core. This page lists what the
chip needs to know to place it, connect it, power it and time it. The ports and their behaviour are specified in
:doc:`interface`, and the physical plan in :doc:`plan`. Every figure below is from layout f16, the layout of release
1.0 (:doc:`release`), and from its whole sign-off run unless another run is named.

Views
-----

``make views`` writes the hand-off views into ``build/kalimba_lod/views/``. LEF, Liberty and constraints begin with
a line that names the last commit of the sources that the layout is built from. For release 1.0 that is commit
9fd31ca, and the LEF, Liberty and constraint files of that build are committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
   * - layout
     - ``kalimba_lod.gds``
     - --
     - --
   * - abstract
     - ``kalimba_lod.lef``
     - --
     - --
   * - timing
     - ``kalimba_lod_slow.lib``
     - SS, 0.63 V, 100 C
     - func
   * - timing
     - ``kalimba_lod_typical.lib``
     - TT
     - func
   * - timing
     - ``kalimba_lod_fast.lib``
     - FF
     - func
   * - netlist
     - ``kalimba_lod.v``
     - --
     - --
   * - parasitics
     - ``kalimba_lod.spef``
     - one file for every corner, since ASAP7 has one set of extraction rules
     - --
   * - constraints
     - ``kalimba_lod.func.sdc``
     - every corner
     - func
   * - constraints
     - ``kalimba_lod.shift.sdc``
     - every corner
     - shift

Each Liberty view is written in a session that has only its own corner loaded, and from constraints without the port
driver, so that the driver is not counted twice at the chip level. Its clock-to-output and clock tree tables carry
the 5% derates of the constraints. The parasitics are extracted from the layout's DEF as sign-off extracts them.

The two constraint files stand alone: plain SDC with the clocks, case analysis, derates, driver and load, port
delays and exceptions, each exception with its reason as a comment. Port delays count from one reference register
of each clock, whose arrival is nearest the mean of the clock's registers at every corner
(``u_node_pipe.g_group[6].data_b[6]`` for ``clk`` and ``u_regs.data_in[0]`` for ``cfg_clk`` on f16).
``make check-handoff-sdc`` reads each file in a fresh OpenSTA session with the handed-over netlist and parasitics,
fails on any object that it cannot find, and compares each interface's worst port slack with sign-off's
(:doc:`../runs/handoff_views`). Timing of
the SRAMs rests on the kit's typical view only, so every figure that includes an SRAM arc is an estimate.

Outline and pins
----------------

The die is 306.72 x 193.32 um (59,295 um2), with its wide side horizontal, and the core is 304.56 x 191.16 um. The
macro has 2,500 signal pins, every one on its interface's edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - hit link, pass-through in
     - 771
     - 441 on M4, 330 on M6
   * - east
     - intersection link, pass-through out
     - 1,027
     - 584 on M4, 443 on M6
   * - north
     - L1 request and return
     - 561
     - 338 on M5, 223 on M7
   * - south
     - register port, clocks, resets, scan
     - 141
     - 83 on M5, 58 on M7

The pass-through pins take the lowest part of the west and east edges, so that traversal's bus can cross the macro
in a straight line. ``clk`` enters at the middle of the south edge. The macro routes signals on M2 to M7, and M8 and
M9 carry only its power grid. The pin counts were read from f16's DEF.

Power
-----

``VDD`` and ``VSS`` are pins on M9: 14 vertical straps each, 1.6 um wide at a pitch of 21.6 um, from y = 1.071 to
192.249 um. The first ``VSS`` strap starts at x = 4.28 um and the first ``VDD`` strap at x = 6.88 um, and the pairs
repeat every 21.6 um. The chip's grid must connect to these straps.

Power at the workload is 197.9 mW at TT (the testbench's workload run, ``clk`` at 709 ps, functional mode, with every
pin's activity from simulation of the final netlist). Of that, 107.5 mW is the SRAMs' and 36.6 mW the clock's, and
2.27 mW is leakage. The SRAM figures come from the kit's typical-only SRAM views and are estimates.

The static drop inside the macro, with the specification's SRAM powers (3.5 mW a 256x128, 2 mW a 256x64) and the
supplies ideal at the M9 pins, is 2.870% on ``VDD`` (20.1 mV) and 2.884% on ``VSS`` (20.2 mV), against the 3% limit.
The chip grid's own drop from the bumps to these pins adds to it, so the chip must budget the two together.

Clocks and resets
-----------------

``clk`` (709 ps) and ``cfg_clk`` (2.857 ns) are asynchronous to each other. The chip's tree should deliver each to its
pin with the insertion of the macro's own tree allowed for. The mean arrival at the macro's registers, from the clock
pin, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 322.6 ps
     - 246.0 ps
     - 202.2 ps
   * - ``cfg_clk``
     - 243.6 ps
     - 179.4 ps
     - 142.4 ps

The port registers lie within 20.0 ps of that mean at SS (the limit is 35.5 ps).

Each reset is asynchronous at the pin and synchronized inside, so the chip can drive it from any source. ``rst_n``
must stay low for at least 16 ``clk`` cycles and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles, with both clocks
running (:doc:`interface`).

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

The tables below are generated from the Liberty views and the check of the hand-off constraints of f16. They give
the block's own share of each budget as the views state it, and the slack that the views imply beside sign-off's.

.. include:: port_timing.rst

Test
----

The block has 32 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 30 hold ``clk`` registers and chain 31
holds ``cfg_clk`` registers. In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. The
ASAP7 scan flop has only an inverting output, so a chain may invert the data that passes through it. The chains
are ordered by location and again by clock-tree leaf after the tree is built, so patterns must take the chain
order and polarity from the netlist that is handed over (``kalimba_lod.v``), not from an earlier one. The project's
scan shift check traces every chain in that netlist and shifts a pattern through it in simulation.
