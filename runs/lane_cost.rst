Lane cost (l7, l8)
==================

The plan gave a lane about 440 cells, from the trial RTL at 16 and 8 lanes, and :doc:`cell_count` about 1,700, the
plan's budget for a lane. We measured it on the frozen RTL in two ways, with the synthesis script of f14 and its
functional constraints. Nothing else changed, and no layout was run.

``make synth LANES=7`` and ``LANES=8``, each in a build folder of its own, gave the whole netlist at 7 and 8 lanes
beside f14's at 6. The synthesis reports read::

    6 lanes: 107646 cells, 28739 of them registers, area 33278.2
    7 lanes: 109599 cells, 28993 of them registers, area 33504.8
    8 lanes: 107961 cells, 28946 of them registers, area 33361.4

Each count includes the 16 SRAMs and each area their 16,854 um2. ``kl_lane`` alone (with ``kl_dec_vertex`` and the
package), synthesized with the same libraries, barred cells and polarity rule against a 709 ps clock, gave 942 cells,
210 of them registers.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells, SRAMs aside
     - Registers
     - Against 6 lanes
   * - 6 lanes (f14)
     - 107,630
     - 28,739
     - --
   * - 7 lanes (l7)
     - 109,583
     - 28,993
     - +1,953
   * - 8 lanes (l8)
     - 107,945
     - 28,946
     - +315
   * - ``kl_lane`` alone
     - 942
     - 210
     - --

A lane holds 210 flops (the broadcast register of two parents, the code and the six terms, and the 44-bit result)
and four 11-bit vertex units, about 940 cells. At the top the count moves unevenly with the lanes: the seventh lane
added 254 registers and 1,953 cells, while the eighth took 1,638 cells away again. We did not trace which logic
came out smaller at 8 lanes. Neither 440 nor 1,700 holds for the frozen RTL. The plan and
:doc:`cell_count` now give about 940 cells a lane, and the plan's section on size carries the table above. Either way
no value of ``LANES`` within 6 to 20 brings the design near 82,000 placed cells.
