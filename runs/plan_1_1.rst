Measures of release 1.1
=======================

Release 1.1 keeps the function at the ports, the pins, the outline, the clocks and the targets of release 1.0,
and aims at less power and fewer cells. Its own two targets are 80 mW of standard-cell power at the workload
(1.0: 90.3 mW) and 128,000 placed standard cells without spare cells, taps, fill, decaps and SRAMs (1.0:
139,932). They are not sign-off items. The measures below were chosen from the split of layout f16
(:doc:`power_split`), and each gives the saving that the split leads us to expect.

SRAM power is left alone. The kit's views charge the same clock-pin energy at every edge whatever the chip
enable, and the specification's figure per SRAM is added on top, so gating SRAM enables would save nothing in the
checked figure.

.. list-table::
   :header-rows: 1
   :widths: 24 44 16 16

   * - Measure
     - Reason from the split
     - Expected cells
     - Expected power
   * - Clock gates on the decoder's registers, by a local reset register in the decoder
     - The decoder's 10,602 registers have no gate because their hold reads the block's synchronized reset, which
       synthesis treats as untimed. They draw 17.1 mW on their clock pins and 11.4 mW of tree by sinks, and hold
       through 7,580 multiplexers. The same change took 13,255 to 14,752 cells off the netlist in the earlier
       gating runs (:doc:`decoder_gating`).
     - -13,000 in the netlist, less what the tree and hold repair take back
     - -11 mW if the registers hold in 40% of the cycles, up to -28 mW
   * - A tree designed for the gated registers
     - In the earlier runs an ICGx1 drove a subtree of up to five leaf buffers over registers spread across the
       channel, and the tree spread the ungated arrivals. The tree builder now copies a gate for each region of its
       registers, so each copy sits among its registers and drives them directly, sizes the copies among ICGx1 to
       ICGx5 (low and regular threshold), and balances the branches behind gates against the rest. The lanes'
       180 gates drive 850 tree cells (7.5 mW) in f16.
     - +1,000 to +3,000 gate copies, fewer buffers behind gates
     - -2 to -4 mW on the lanes' and packer's subtrees
   * - Hold repair with the kit's delay cells
     - 3,134 of the 9,812 hold buffers sit ahead of the SRAMs' write data, about five a pin, because the SRAM pins
       need about 50 ps of hold at every corner. One HB delay cell covers what several buffers do.
     - -2,000
     - -0.3 mW
   * - Spare-cell groups
     - Required for metal-only changes
     - +1,300 (not counted)
     - none measurable
   * - Port buffers at their pins
     - Required for the views to agree with flat timing
     - none
     - none

Two more groups were read but not changed. Setup repair adds 17,860 cells (8.3 mW), mostly inverters and
buffers on long nets, and its share follows the slack that the tree and the floorplan leave. Of the 17,582
inverters behind register outputs, 3,907 drive only register data inputs, output ports or SRAM pins. The kit's
scan flops have only an inverted output, and the sign-off compares the final netlist with the RTL register by
register with each register's polarity as in the RTL, so synthesis keeps every register's polarity and these
inverters stay.

From the split, the measures together come to about 124,000 to 128,000 cells and 75 to 80 mW, so the cell target
depends on how much the tree and hold repair take back of the netlist's saving. The clock-tree check (60 ps of
clock slew, port registers within 30 ps of the mean arrival) and the freeze path, which reaches the decoder's new
gates through their enables, are the risks that each layout is judged on first.
