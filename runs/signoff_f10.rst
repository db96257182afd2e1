Whole sign-off of f10
=====================

Run f10 is the layout of commits fc59b79 and 4040eea: the RTL with the freeze register set from the skid's next
state (``runs/freeze_reach.rst``), the setup repair after placement and the kept scan multiplexers
(``runs/placement_repair.rst``), and the ECO round's clock edits. The whole sign-off ran on its ECO layout with
11 cores and ``--record``, and took 84 minutes::

    PASS  lock, size, placement, structure, grid, design, crossings, coverage, equiv, macros, bench, lvs,
          electrical, parasitics, slack, corners, power, gatesim, ir, drc, mutants, routing, rtl, exceptions,
          constrained, clocks, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    SIGNOFF PASS kalimba_lod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures, from the report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - +11.9 ps, ``u_packer.g_freeze[7].copy`` to the enable of ``clockgate$_1909``
   * - hold, FF (func and shift)
     - +10.3 ps, between two L1 skid registers on the scan path
   * - port registers' clock, SS
     - 21.4 ps from the mean at most (limit 35.5 ps), 3,110 port registers
   * - clock-pin slew, TT
     - 31.3 ps (limit 60 ps), 28,739 pins
   * - static IR drop
     - VDD 2.870%, VSS 2.953% (limit 3%) at 197.95 mW
   * - RTL comparison
     - 28,788 of 28,846 registers proved, 58 of 89,201 compare points on 20,000 random cycles, no difference
   * - mutants
     - 28 of 30 caught, survivors ``kl_edge_agree.sv:131`` and ``kl_tags.sv:209``
   * - coverage
     - 98.9% of lines, 98.9% of branches

The worst setup path now runs from a far freeze copy to a clock gate's enable, the second half of the reach path.
Its first half, from ``isect_ready`` to the copies, read +62 ps in OpenSTA at SS. Timing through the SRAMs rests on
their typical-only views, and the power and drop on the SRAM powers that the specification states, so those
figures are estimates, as the report notes.

The project's own checks on the same layout all passed: the scan shift through all 32 chains (924 or 925
registers on each ``clk`` chain, 78 on ``cfg_clk``), no control output unknown after reset on the RTL and on the
netlist, 10.5% SLVT, the clock trees at SS and FF in both modes (worst 57.8 ps at SS, port registers within 26.3
ps of their mean), all 50 floorplan and scan items, and the equivalence job (exit 0). Layout f10 is therefore
signed off. CI ran on a clean clone of commit 2111695, which builds this layout, and passed in 18 minutes; its
placed, routed and final reports equal those of f10.

What is still open
------------------

Two items stay in ``signoff/pending``. The design has 147,168 cells after the ECO round, against about 82,000
planned, with ``LANES`` at 6, the bottom of its range. The limits file plans 164,000 cells, twice the requirement's
82,000, which the size check therefore bounds too loosely.

Second whole run, with the new tests
------------------------------------

The layout and the RTL stayed those of f10. The testbench gained the protocol tests for the two surviving mutants
(commit ff555c2), and the project's own checks gained the freeze check (commit 6d84285). The whole sign-off ran
again on the same ECO layout with 11 cores and ``--record`` and took 103 minutes::

    SIGNOFF PASS kalimba_lod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure written to ``runs/signoff.csv`` came out as in the first run, slack, power and drop included. The
function checks changed as the tests did:

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Second run
   * - mutants, all modules
     - 28 of 30
     - 30 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
   * - coverage, lines and branches
     - 98.9%, 98.9%
     - 98.9%, 98.9%
   * - bench and gatesim
     - 16 and 24 items passed
     - 16 and 24 items passed, the protocol run now 33,693 cycles

The own checks (``make -j 2 checks``) all passed on the same layout in 7 minutes, the freeze check among them: on
the synthesized netlist, 20,696 registers inside the freeze held and all 16 SRAMs stayed disabled in 5,152 frozen
cycles of 35,205, in 131 s with the sign-off sharing the machine.
