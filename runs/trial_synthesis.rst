Trial synthesis (t1)
====================

The first synthesis of the whole RTL at ``LANES`` = 16, with the functional constraints, the slow corner and all
three threshold flavors, counted the design before any layout work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 105,562
   * - registers
     - 27,549
   * - clock gates
     - 1,934
   * - cell area
     - 16,297 um2 (33,151 um2 with the 16 SRAMs)
   * - SLVT share
     - 7.9%
   * - worst setup slack, ideal clocks and fanout wires
     - -396 ps

The worst path ran from ``u_edge_agree.ea_subtri`` through the 32-way key compare of the tags into the waiting
counts (``u_tags.slot_waiting``). A second synthesis at 8 lanes gave about 102,000 cells, so a lane costs only about
440 cells, and the count is dominated by the decoder's contexts and scheduler (37,500 cells without lanes, against
22,000 planned), the tags and the flops of the front end.

The estimate of the plan, 89,000 cells at 16 lanes, was low by about 16,000. ``LANES`` moves the count by only
about 440 cells a lane, so no value within 6 to 20 reaches 82,000 placed cells.
