Integration notes
=================

Kalimba-LOD is delivered as one hard macro, ``kalimba_lod``, one for each ray-tracing core. This page lists what the
chip needs to know to place it, connect it, power it and time it. The ports and their behaviour are specified in
:doc:`interface`, and the physical plan in :doc:`plan`. Every figure below is from layout f19, the layout of release
1.2 (:doc:`release`), and from its whole sign-off run unless another run is named.

Views
-----

``make views`` writes the hand-off views into ``build/kalimba_lod/views/``. LEF, Liberty and constraints begin with
a line that names the last commit of the sources that the layout is built from. For release 1.2 that is commit
e793e62, and the LEF, Liberty and constraint files of that build are committed in ``views/``.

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
(``u_packer.g_output_beat[7].part[13]`` for ``clk`` and ``u_regs.reg_rdata[1]`` for ``cfg_clk`` on f19).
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
     - 439 on M4, 332 on M6
   * - east
     - intersection link, pass-through out
     - 1,027
     - 587 on M4, 440 on M6
   * - north
     - L1 request and return
     - 561
     - 331 on M5, 230 on M7
   * - south
     - register port, clocks, resets, scan
     - 141
     - 92 on M5, 49 on M7

The pass-through pins take the lowest part of the west and east edges, so that traversal's bus can cross the macro
in a straight line. ``clk`` enters at the middle of the south edge. The macro routes signals on M2 to M7, and M8 and
M9 carry only its power grid. The pin counts were read from f19's DEF. The north edge above the staging SRAMs, with
2.5 um on each side, takes no pins, so the L1 pins lie in six spans: x = 0 to 54.96, 76.68 to 91.68, 130.24 to
145.24, 183.81 to 198.81, 237.38 to 252.38 and 274.10 to 306.72 um. Every port's first cell (its buffer, or the
tie cell of a constant output) stands at the site nearest its pin, so the wire from a pin into the macro is at most
3.3 um long, and the Liberty views time the ports as flat timing does.

Power
-----

``VDD`` and ``VSS`` are pins on M9: 14 vertical straps each, 1.6 um wide at a pitch of 21.6 um, from y = 1.071 to
192.249 um. The first ``VSS`` strap starts at x = 4.28 um and the first ``VDD`` strap at x = 6.88 um, and the pairs
repeat every 21.6 um. The chip's grid must connect to these straps.

Power at the workload is 179.0 mW at TT (the testbench's workload run, ``clk`` at 709 ps, functional mode, over the
whole run, with every pin's activity from simulation of the final netlist). Of that, 107.4 mW is the SRAMs', 71.5 mW
the standard cells' and 33.6 mW the clock network's, and 2.32 mW is leakage. The SRAM figures come from the kit's
typical-only SRAM views and are estimates.

The static drop inside the macro, with the specification's SRAM powers (3.5 mW a 256x128, 2 mW a 256x64) and the
supplies ideal at the M9 pins, is 2.860% on ``VDD`` (20.0 mV) and 2.821% on ``VSS`` (19.8 mV), against the 3% limit.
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
     - 298.7 ps
     - 223.0 ps
     - 180.7 ps
   * - ``cfg_clk``
     - 103.8 ps
     - 78.3 ps
     - 63.7 ps

The port registers lie within 16.5 ps of that mean at SS (the limit is 35.5 ps).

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

The tables below are generated from the Liberty views and the check of the hand-off constraints of f19. They give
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

Spare cells
-----------

The macro carries spare gates, so that a later functional fix can be made in the metal layers alone. They stand in
groups on a regular grid with a pitch of 16.2 um in both directions (300 sites by 60 rows), laid over the core from
its south-west corner, so that the point of grid row r and column c lies at x = 9.18 + 16.2 c um and y = 9.18 + 16.2 r
um. A group is put on the row under its point, moved along that row by at most a quarter of the pitch where the row
ends at an SRAM's halo, and then legalized with the other cells. Points on an SRAM or its 2 um halo, and points in the
register regions of the pass-through stages and of the output register, take no group.

Each group holds the cells below, all at the regular threshold, which leaks least of the three that the layout uses,
and in the smallest sizes that the layout may use. The kit has no multiplexer cell, so the group's 2:1 multiplexer is
an AO22 with an inverter of its own on the select.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Function
   * - ``spare_R_C_inv``
     - ``INVx1_ASAP7_75t_R``
     - inverter
   * - ``spare_R_C_buf``
     - ``BUFx2_ASAP7_75t_R``
     - buffer
   * - ``spare_R_C_nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - two-input NAND
   * - ``spare_R_C_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - two-input NOR
   * - ``spare_R_C_aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - AND-OR-invert, not ((A1 and A2) or B)
   * - ``spare_R_C_oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - OR-AND-invert, not ((A1 or A2) and B)
   * - ``spare_R_C_mux``
     - ``AO22x1_ASAP7_75t_R``
     - multiplexer, (A1 and A2) or (B1 and B2), with the select on A1 and its inverse on B1
   * - ``spare_R_C_mux_select``
     - ``INVx1_ASAP7_75t_R``
     - inverse of the multiplexer's select
   * - ``spare_R_C_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - holds every input of the group low

R and C are the group's grid row and column, counted from 0 at the south-west corner. Every input of a group is tied
low through the group's own tie cell, on the net ``spare_R_C_low``, and every output is left unconnected. A fix takes
the inputs of the gates that it uses off that net. The layout flow adds the groups to the legalized placement, after
its setup repair, and marks the cells and their tie nets dont_touch, so that later timing repair, resizing and buffer
removal keep them.

On the outline of release 1.1, 158 of the grid's 228 points (12 rows by 19 columns) take a group, which gives
1,264 spare gates and 158 tie cells. We chose the pitch for about 1% of the placed cells: 1% of the 128,000 cells
that release 1.1 aims at is 1,280 gates, or 160 groups of eight. In layout f19 all 1,422 cells are in the final
database and netlist, with their tie nets routed, and the origin of every spare cell lies within 7.8 um of its
group's grid point on f18 (not measured again on f19).

Spare groups hold no flip-flops. A spare flip-flop would have its clock and data tied, so it would be a register that
neither ``clk`` nor ``cfg_clk`` clocks and that lies on no scan chain. The scan stitching and the floorplan and scan
check reject such a register, sign-off's timing check finds it unclocked, and the equivalence check meets a register
that the RTL lacks. A fix that needs a new register therefore needs new base layers too.
