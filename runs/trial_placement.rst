Trial placements (t1p, t2p, t2p-regions) and first routing (t2r)
=================================================================

The trial netlist was placed on the floorplan of the plan, with scan flops swapped in after the floorplan and 32
chains stitched after the first global placement.

t1p: raw reset through the test bypass
--------------------------------------

Worst setup slack was -339.9 ps and TNS -1,344 ns. Most of the TNS came from ``rst_n`` reaching the D pins of
synchronously reset registers. The reset synchronizer's bypass, ``test_mode ? rst_in_n : synced``, was mapped to an
AND-OR with a consensus term in which ``rst_in_n`` appears on two inputs, so holding ``test_mode`` at 0 no longer cut
the raw reset off in timing::

    rst_n -> u_rst_sync/... OA222 -> u_packer.g_freeze[3].freeze_copy/D   slack -337 ps

The bypass was rewritten as ``synced | (test_mode & rst_in_n)``, which equals the mux because the synchronizer
output is low whenever ``rst_in_n`` is low, and synthesis keeps the net after it.

t2p: reset paths gone, logic depth left
---------------------------------------

With the new bypass, TNS fell from -1,344 ns to -409 ns, and worst slack (-403.2 ps) moved into the logic: the
decoder's write data (21 cell levels from its state register), the lanes' result registers, the pre-decoder, the
packer's output register from ``isect_ready``, the footprint multiplier and the freeze copies.

t2p-regions: register regions
-----------------------------

Regions that pulled the packer's output register, skid and freeze copies into the east column, the node stages
into the south band and the hit port into the west column took the packer paths off the worst list, but pulled the
front end apart (-465.8 ps, TNS -754 ns). The hit-port region was dropped.

t2r: first detailed route
-------------------------

The placement of t2p with the packer and node regions went through the clock tree and routing with the router's
own repair on extracted parasitics after detailed routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Routed
   * - worst setup slack (ps)
     - -403.2
     - -76.9
   * - TNS (ns)
     - -409.2
     - -93.4
   * - hold, slow / fast (ps)
     - +20.1 / -2.8
     - +13.4 / +10.2
   * - cells
     - 125,178
     - 139,794 (24,002 buffers)

Global routing started with 128,000 tracks of overflow and ended with none. Detailed routing left 2 violations, at
the ``clk`` and ``cfg_clk`` pins, which lay off the M5 track grid; the pin script snaps them to it since. The clock
tree had 308 to 336 ps of insertion delay, 28 ps of skew and 52 ps of clock-pin slew at SS. Routing took 7 minutes
at 4 threads.

The floorplan and scan check passed all 49 items on the placed design, and failed as expected on a copy with one
cache SRAM turned to N and ``hit_data[7]`` moved to the east edge.

Not run on these: the sign-off command beyond its early checks, the GDS, and any netlist simulation.
