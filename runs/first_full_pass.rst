First full pass (f0)
====================

The RTL of the trial netlist (``LANES`` = 16, before the timing work of the RTL freeze) went through the whole flow
to GDS in 21 minutes at 4 threads, and the sign-off command then ran on it group by group: timing and layout
together (117 minutes, most of it in the port and exception audit), the logic checks, and equivalence, LVS and DRC.
The testbench had already moved on to the new row rule when the power check simulated the final netlist, so the
power and drop figures of this pass are missing.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold slow / fast (ps)
     - Cells
   * - placement
     - -309.9
     - -613.2
     - +14.7 / -6.8
     - 130,157
   * - clock tree, repaired
     - -33.7
     - -5.4
     - +15.0 / +1.7
     - 145,735
   * - routed, repaired
     - -58.5
     - -39.7
     - +17.1 / +9.4
     - 152,646

Global routing ended without overflow and detailed routing with no violation. Cell area was 23,024 um2 (68.7%
utilization), with 28,284 buffers and 15.5% SLVT cells.

Sign-off
--------

::

    PASS  grid, macros, routing, parasitics, corners, exceptions, constrained, size, equiv, lvs
    FAIL  placement    region placement (180): hold52826, hold52858 and 178 more
    FAIL  electrical   slew/func/SS: 365 pins over; worst u_packer.skid_beat[46]/SE 0.7628 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.057558 ns, u_decoder.state[1][0] to u_decoder.cw_data[801]; 1596 of 61450
                       endpoints miss, by 27.18 ns in all
                       output_setup/func/SS: -0.006948 ns, u_node_pipe.g_group[6].data_b[23] to node_out_data[407]
                       removal/shift/SS: -0.064553 ns, rst_n to u_rst_sync.meta/RESETN
    FAIL  clocks       port_skew/func/SS/clk: 0.043627 ns (at most 0.03545), u_packer.skid_beat[229]/CLK
                       slew/func/TT: 139.74 ps (at most 60), u_tags.slot_drop[9]/CLK; 193 of 28921 pins over
    FAIL  sdc          input_delay/func: scan_in[0] and 31 more: no [[timing.port]] gives input_ns
    FAIL  structure    98 constant outputs, 27 unread inputs not listed under [[allow]]
    FAIL  crossings    426 crossings with no [[crossing]] entry
    ERROR power, ir    the workload fails on the final netlist (the testbench's cases were newer than the layout)

Causes and fixes
----------------

* Placement: the register regions of the floorplan were still in the database when hold buffers were added, and
  the buffers joined their groups but were legalized outside. The regions are now removed before the clock tree.
* Scan-enable slew: the flow held ``scan_en`` at 0, so its tree was never repaired. The flow now times it as an
  input bounded by one period.
* Removal in shift: the tester holds both resets inactive while it shifts, which the shift constraints now state.
* Port skew and scan port delays: the chain ends counted as port registers, and the functional constraints gave
  the scan ports delays that no budget of the specification covers. The scan ports are false paths in the
  functional mode, with the reason written beside them.
* Clock slew: leaves of up to 20 registers over 40 um, and two SRAM clock pins (25 fF each) hung straight on a
  leaf, reached 140 to 210 ps once routed. SRAM clock pins now hang on their leaf through a buffer of their own,
  and leaves are held to 12 registers within 25 um.
* Structure: 85 beat bits (511:427) and 13 header bits (63:51) are zero by the format and are listed as allowed.
  The 27 unread inputs were the bits of u and the low bits of v, which the new row rule reads.
* Crossings: the register port's synchronizers, its held address, data and read data, and both reset
  synchronizers are listed with their schemes.
* Setup: the logic depth of the decoder, tags, footprint and packer, fixed in the RTL before the freeze.

The project's own checks on this layout: scan shift through all 32 chains, the four-state reset check on RTL and
netlist, and the SLVT share (15.5%) passed. The clock-tree check failed on 1,036 tree pins over 60 ps at SS.
