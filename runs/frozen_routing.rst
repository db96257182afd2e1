Routing the frozen RTL (f1, f2)
===============================

f1: the four-cycle decoder does not route
-----------------------------------------

The frozen RTL with every unit's timing work reached +0 ps of setup slack after the clock tree and its repair, but
global routing did not close in three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Global routing
   * - 1
     - tag registers held in the west column
     - 39% of the die over capacity, up to 211% at (180, 97) um, wirelength 3.02 million um
   * - 2
     - tag region dropped
     - 38% over, up to 207% at (73, 156) um, wirelength 2.98 million um
   * - 3
     - packer region dropped, density 0.66, layer adjustments 0.4, 0.3 and 0.15
     - 50% over, up to 174%, wirelength 3.31 million um

Forced through with congestion allowed, detailed routing started at 650,640 violations and still had 50,214 when
it was stopped. The first full pass had needed 2.27 million um. Half-perimeter wirelength of the placed nets,
split by the units that a net joins, showed where the growth came from::

    placed HPWL (um)          frozen RTL    first pass
    all nets                   2,179,061     1,655,314
    decoder contexts             264,083        19,753
    decoder core                 257,955        40,883

The four-cycle decoder registers the broadcast in every lane, keeps a copy of each one-hot select for each group of
loads and builds the residual terms in the pre-decode contexts, and those wires fill the middle channel and M6
over the SRAMs (80% used). Its timing gain (lane results from -309 to -85 ps at placement) cannot be had at this
outline.

f2: the earlier decoder
-----------------------

With the decoder of the first pass and every other unit as frozen, global routing closed (15% of the die over
100% in its first pass, wirelength 2.14 million um) and detailed routing ended with no violation. Its figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold slow / fast (ps)
     - Cells
   * - clock tree, repaired
     - +0.6
     - 0
     - +14.8 / +9.8
     - --
   * - routed, repaired, filled
     - -141.7
     - -33.8
     - +19.8 / +10.2
     - 151,040

The worst paths after routing are the lanes' result adders (-141.7 ps, 179 endpoints), the footprint's depth
choice (-115.3 ps) and the intersection outputs (-101.4 ps, the output register having lost its region). The
floorplan check passed all 50 items on the routed DEF once it followed clock-tree inverters and long hold-buffer
strings. This layout went through the whole sign-off (see :doc:`signoff`).
