Cell count of f10
=================

The requirements plan about 82,000 placed cells, and the plan's size estimate came to 82,000 at about 12 lanes.
With ``LANES`` at 6, the bottom of the accepted range, run f10 synthesizes to 107,630 standard cells (107,646 in
the synthesis report, which counts the SRAMs) and places 147,168 after routing and the ECO round, not counting
taps, fill, decaps and the 16 SRAMs. The miss is too large for the lane count to close, since a lane costs about
940 cells (:doc:`lane_cost`). This record splits both figures by kind of cell, to show where the count comes from. It was read from
f10's synthesis report and from its ECO layout's DEF (commit 4040eea), with instance names telling repair, hold
and clock tree cells apart. Nothing was rebuilt for it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placed (ECO layout)
     - Added by layout
   * - flip-flops (scan flops after the swap)
     - 28,739
     - 28,739
     - 0
   * - clock gates
     - 2,278
     - 2,278
     - 0
   * - inverters
     - 21,916
     - 30,088
     - +8,172
   * - buffers, hold buffers included
     - 280
     - 31,014
     - +30,734
   * - other logic
     - 54,285
     - 54,855
     - +570
   * - tie cells
     - 132
     - 194
     - +62
   * - total
     - 107,630
     - 147,168
     - +39,538

The storage alone takes about half of the synthesized cells. There are 28,739 registers against the plan's 30,000,
so the flops are as planned. The kit's scan flop and the flop that synthesis maps to have only an inverted output,
and the registers keep their polarity for the sign-off's register-by-register comparison. About 21,000 inverters
therefore sit behind flops. Synthesis put 15,156 register bits behind 2,244 clock gates and kept a multiplexer on
the data input for 9,888 bits whose enable it judged late. We found 9,714 of these multiplexers as AO32 cells
with two inputs tied together ahead of a flop, 7,579 of them in the decoder, whose 10,602 registers have no clock
gate at all.

Layout adds 39,538 cells, about 27% of the total:

.. list-table::
   :header-rows: 1

   * - Added cells
     - Count
     - Where they go
   * - hold buffers
     - 16,618
     - 6,352 feed scan inputs of the next flop in a chain, 3,396 the SRAMs' write data inputs, 2,998 data inputs of
       flops, the rest logic ahead of flops
   * - setup repair (buffers and inverters)
     - 14,691
     - not split further
   * - clock trees
     - 5,328
     - ``clk`` and ``cfg_clk``, SRAM clock buffers included
   * - port buffers
     - 2,355
     - one at each port
   * - slew and load repair, remapping
     - 1,270
     - nets over the kit's slew limit

The scan inputs need hold buffers in ``shift`` at the fast corner, because chains are stitched by location before
the clock tree exists, so neighbors in a chain often hang on different leaf buffers. The SRAM inputs need about
50 ps of hold at every corner. Neither count can come down by the lanes.

What could lower the count, and why it was not done:

* Clock gates in place of the 9,888 multiplexers would save about 10,000 cells. In the decoder the enable is the
  hold (freeze or the decoder's own stall), and a gate's enable must arrive about 124 ps earlier than a flop's
  data (the gate's enable setup and its earlier clock). The freeze's reach is the block's known risk, and the
  worst sign-off path (+11.9 ps) already runs from a freeze copy to a gate's enable.
* Restitching the chains after the clock tree, so that neighbors share a leaf buffer, could remove a share of the
  6,352 scan-input hold buffers. It has not been tried.
* ``LANES`` is already at 6.

Even with both, the count would stay above 120,000, so the target of about 82,000 remains open in
``signoff/pending``. The sign-off's size check (at most 246,000 synthesized cells in the limits file) passes.

Restitching the chains and other ideas were tried afterwards in runs f11 to f14 (:doc:`cell_reduction`), which
brought the routed count to 139,936. The multiplexers turned out to come from the decoder's hold, which read the
synchronized reset behind its timing exception. Clock gates in their place (:doc:`decoder_gating`) took 14,752 cells
off the netlist but only 5,458 off the layout, and the tree over the new gates failed the clock-tree check.
