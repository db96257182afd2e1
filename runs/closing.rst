Closing the f3 misses (f4 to f7)
================================

Run f3 ended SIGNOFF FAIL on five checks (``runs/signoff.rst``). Two of the causes lay in the flow rather than
the design: the routed repair's extraction missed a slew violation, and the ECO round had no GDS of its own. A
third lay in how the pre-decoder's arrays were declared, which kept the RTL comparison from pairing its
registers. This record follows the runs f4 to f7 that closed them, and the clock-tree work that the project's own
check asked for. Each run is a full flow from synthesis; the whole sign-off of f4, f5 and f6 was stopped once it
had shown what the next run had to change.

Slew: exact extraction in the routed repair (f4)
------------------------------------------------

The five pins over 320 ps in f3 were the loads of one net, an INVx1 driving four gates over 46 x 96 um. Sign-off
read 371 ps at SS, and so did OpenSTA on the flow's own extraction of the final DEF, but the routed repair had
reported no pin over a limit. Its extraction is selective by default: it prices the nets that decide timing
exactly and reads the others quickly, about 5% off on small nets. We made it extract every net exactly. On f4 the
first reading after detailed routing then showed 4 pins over a limit, and the first repair round mended them::

    Routed: setup slack -86.177, total -239.911, hold slack 9.242, pins at or over limits 4.
    Round 1 kept: setup slack 0.387, total 0.000, hold slack 12.305, pins at or over limits 0.

The whole sign-off of f4's ECO layout was stopped after 15 minutes, once it had passed slack (42 of 42 items,
with the old pending row as its only failure) and electrical (0 pins over the slew limit), so that the run could
start again on f5.

The ECO round
-------------

The first ECO round on f4 kept the old script: design and timing repair on placement-estimated wires, then a
route of the touched nets. The timing repair resized 25,654 cells and removed the wires of 7,411 nets, and once
they were routed again setup read -411 ps with 180 pins over a limit. We stopped it. The round now applies only
scripted edits and then the routed repair on exact extraction, with a setup margin of 10 ps, since sign-off read
2 to 4 ps less than the flow on f3. Its filled database starts the flow variant ``eco``, whose final report, DEF,
netlist, SPEF and GDS come from the flow's own steps, so the ECO layout is signed off like any other. On f4 the
round took setup from +0.4 to +11.5 ps.

Register names for the RTL comparison
-------------------------------------

Sign-off pairs the final netlist's registers with the RTL's by name, as the RTL reader names them. That reader
names the bits of unpacked arrays by its own rules and joins rows that only constant indexes reach, while
synthesis named them by element. Two attempts:

.. list-table::
   :header-rows: 1

   * - Run
     - Naming
     - Registers without a partner
   * - f3
     - synthesis names array bits by element (``items[2][0][0]``)
     - 1,958, all in the pre-decoder (``items``, ``add_parent0``, ``add_parent1``)
   * - f5
     - synthesis names array bits by first index and bit (``items[2][0]``)
     - 1,499, in ``u_tags`` (``slot_key``, ``slot_waiting``, ``probe_equal``), the miss queue and the edge
       agreement, whose rows the reader joined differently
   * - f6
     - element names again, with the pre-decoder's ``items``, ``add_parent0`` and ``add_parent1`` declared as
       packed rows
     - none, but 1,787 next states differ: 1,779 bits of ``items`` and the 8 ``add_drop`` flags
   * - f7
     - each context's values in a packed row of its own generate block, ``add_drop`` packed
     - see ``runs/signoff_f7.rst``

On f6 every register had a partner, yet the bits of ``items`` and ``add_drop`` compared unequal, while gatesim
passed every bench run on the same netlist. The reader takes an array that only constant indexes write for a
memory and counts the bits of a row without the columns that no step writes, so ``items[2][40]`` stood for
another bit than in the netlist. ``add_drop``, an unpacked array assigned as a whole, was most likely flattened
in the other order; we did not trace that further. In f7 each context keeps its values in a
packed ``store`` of its own generate block, written by one process with an enable for each item from a table of
the plan's items, and ``add_drop`` is packed. Both changes are declarations and the form of the writes; the bench
passed every run with the same figures, and a Yosys elaboration of the RTL gives the same names as the netlist
to the 1,782 ``store`` bits and the 8 ``add_drop`` flags.

The clock trees
---------------

The project's clock-tree check reads the slew at every pin of each tree at SS and FF in both modes against the
kit's 60 ps clock-pin limit. f3 had 1,518 pins over at SS, worst 110.5 ps. The tree was built with a slew aim of
50 ps at the registers and clusters of up to 25 um, and the overs sat at the inputs of leaf buffers, the SRAM clock
buffers and the cfg_clk root. Each try below is a full flow from the same placement, read at SS in func mode:

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins over 60 ps
     - Worst (ps)
     - Insertion, mean (ps)
     - Skew (ps)
     - Port registers from mean (ps)
   * - f3: aim 50 ps, clusters 25 um
     - 1,518
     - 110.5
     - 327
     - 106
     - 39.2
   * - aim 35 ps, clusters 20 um
     - 244
     - 86.4
     - 347
     - 92
     - 19.1
   * - as above, buffers at most 40 um apart
     - 164
     - 85.9
     - 469
     - 92
     - 18.3
   * - f5: aim 35 ps, clusters 20 um, SRAM clock buffers BUFx12f
     - 208
     - 83.9
     - 347
     - 73
     - 20.3
   * - f5 with the ECO's clock buffer edit
     - 10
     - 70.2
     - 347
     - 73
     - 20.3
   * - f6 with the edit (57 buffers)
     - 53
     - 65.7
     - 369
     - 76
     - 16.5
   * - f7 with the edit (38 buffers)
     - 1
     - 60.5
     - 334
     - 68
     - 17.0

The distance limit cost 120 ps of insertion for little gain, so f5 took the aim and the cluster size alone, with
BUFx12f in place of BUFx4f ahead of each SRAM clock pin (84 ps there before). What stayed over were the roots of
gated subtrees, a BUFx4f or BUFx8 next to its clock gate driving five or six leaf buffers up to 50 um away. The
ECO round's default edit (``flow/eco_clock_slew.tcl``) reads the slew of every clock net from extracted
parasitics and gives each driver over 55 ps the next size up: 49 buffers on f5. Splitting the nets whose driver
was already a BUFx12f left 5 pins over but raised the skew to 91 ps, so that part was dropped. FF passed with
every tree pin under 56 ps in each try. The count moves from run to run with the placement (f6 and f7 differ
only in the pre-decoder's store): what stays over sits at the clock pins of gates and the inputs of buffers that
a gate or a BUFx12f drives, which the edit does not touch. On f7 one pin is left, 0.5 ps over.
