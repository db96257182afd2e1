Whole sign-off of f14
=====================

Layout f14 is the frozen RTL of f10 built by the flow of commit 88a68ad: no hold margin of the flow's own and the
scan chains ordered again after the clock tree (:doc:`cell_reduction`). The testbench is that of commit 5ec60bc,
with the strict test of ``rst_n`` against an acknowledged register write. The whole sign-off ran on the ECO layout
with 11 cores and ``--record`` and took 83 minutes::

    PASS  lock, size, placement, structure, grid, design, bench, crossings, equiv, coverage, lvs, macros,
          parasitics, electrical, slack, corners, gatesim, power, routing, mutants, ir, drc, rtl, exceptions,
          clocks, constrained, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    SIGNOFF PASS kalimba_lod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures, from the report, beside those of f10's latest run:

.. list-table::
   :header-rows: 1

   * - Item
     - f10
     - f14
   * - setup, func, SS
     - +11.9 ps
     - +16.9 ps, ``u_decoder.state[1][1]`` to ``u_decoder.cw_data[86]``
   * - hold, FF (func and shift)
     - +10.3 ps
     - +7.1 ps, ``reg_wdata[10]`` to ``u_regs.data_in[10]``
   * - hold, SS
     - not noted
     - +21.4 ps, a shift from ``u_footprint.multiply.product[30]`` to ``u_footprint.edge_length_4[17]``
   * - port registers' clock, SS
     - 21.4 ps from the mean
     - 20.0 ps from the mean (limit 35.5 ps), 3,110 port registers
   * - clock-pin slew, TT
     - 31.3 ps
     - 30.0 ps (limit 60 ps), 28,739 pins
   * - static IR drop
     - VDD 2.870%, VSS 2.953%
     - VDD 2.870%, VSS 2.884% (limit 3%)
   * - power at the workload
     - 197.95 mW
     - 197.89 mW
   * - cell area
     - 22,215 um2
     - 21,729 um2
   * - RTL comparison
     - 58 of 89,201 points on random cycles
     - the same, no difference in 64 runs of 20,000 cycles
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.9%, 98.9%
     - 98.9%, 98.9%

Every bench run passed on the RTL and on the synthesized and final netlists from four start states, the resets
run with the new sweep among them. The sign-off read hold 3 ps tighter at FF than on f10, with no margin of the
flow's own, and the worst end is now a register-port input. Timing through the SRAMs rests on their typical-only
views, and the power and drop on the SRAM powers that the specification states, so those figures are estimates,
as the report notes.

The project's own checks on the same layout all passed (``make -j 2 checks``): the scan shift through all 32
chains (924 or 925 registers on each ``clk`` chain, 78 on ``cfg_clk``, 28,739 in all), no control output unknown
after reset on the RTL and on the netlist, 9.8% SLVT, the clock trees at SS and FF in both modes (worst 55.9 ps at
SS, port registers within 22.5 ps of their mean), the freeze register by register on the synthesized netlist, all
50 floorplan and scan items, and the equivalence job (exit 0). CI ran on a clean clone of commit 88a68ad while the
sign-off ran and passed in 16 minutes; its placed, routed and final reports equal those of f14.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` then ran once on a fresh clone of commit 43c3795, with an empty build folder and five threads for
the flow. It rebuilt everything from the RTL: synthesis, the flow, the ECO round, the hand-off views, the picture,
the floorplan check and the equivalence job. It then ran the whole sign-off and the own checks, and finished in 90
minutes, 77 of them in the sign-off::

    SIGNOFF PASS kalimba_lod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The placed DEF and the ECO layout's DEF were identical to f14's, apart from their header lines. The report's figures
equal those above (setup +16.872 ps, hold +7.147 ps, VSS drop 2.884%, 197.89 mW, 139,936 placed cells). The own
checks all passed again. The lock check had nothing to compare in a clone kept apart from the locked limits, so it
counts as not applicable there. It passes in the working copy and in CI.

What is still open
------------------

The sign-off command passes, but the design is not signed off as a whole: the requirements' about 82,000 placed
cells are missed. f14 has 139,936 cells after the ECO round, with ``LANES`` at 6, the bottom of its range, and its
synthesized netlist alone has 107,630. Five ideas were tried on the count (:doc:`cell_reduction`) and two of them
kept, and the count stays in ``signoff/pending`` with its cause. The limits file plans 164,000 cells, twice the
requirement's 82,000, which the size check therefore bounds too loosely. That stays listed too.
