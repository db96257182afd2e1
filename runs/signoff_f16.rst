Whole sign-off of f16, the layout of release 1.0
================================================

Layout f16 is f14's flow, unchanged up to the final database, with the ECO round that picks the port budgets'
reference register after its own clock edits (:doc:`eco_reference`). Its synthesis, placement, clock tree and
routing were rebuilt for it and gave f14's placed DEF and final report again. The testbench is that of commit 43cbf84, which counts rows and
pass-through beats at the ports, and the locked limits now hold the outline's die area as a goal.

Whole sign-off in the working copy
----------------------------------

``signoff run signoff/kalimba_lod.toml --record`` ran on the ECO layout at commit fe8ae83 and took 77 minutes::

    PASS  lock, size, placement, structure, grid, design, macros, crossings, bench, equiv, coverage, lvs,
          electrical, parasitics, slack, corners, gatesim, power, mutants, drc, routing, ir, rtl, exceptions,
          constrained, clocks, sdc, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    SIGNOFF PASS kalimba_lod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` again. Against f14's whole run, in the report's figures:

.. list-table::
   :header-rows: 1

   * - Item
     - f14
     - f16
   * - setup, func, SS
     - +16.9 ps
     - +16.9 ps, ``u_decoder.state[1][1]`` to ``u_decoder.cw_data[86]``
   * - hold, FF (func and shift)
     - +7.1 ps
     - +7.1 ps, ``reg_wdata[10]`` to ``u_regs.data_in[10]``
   * - hold, SS
     - +21.4 ps
     - +21.4 ps
   * - port registers' clock, SS
     - 20.0 ps from the mean
     - 20.0 ps from the mean (limit 35.5 ps), 3,110 port registers
   * - clock-pin slew, TT
     - 30.0 ps
     - 30.1 ps (limit 60 ps)
   * - static IR drop
     - VDD 2.870%, VSS 2.884%
     - VDD 2.870%, VSS 2.884% (limit 3%)
   * - power at the workload, TT
     - 197.89 mW
     - 197.87 mW, 2.27 mW of it leakage
   * - placed cells, cell area
     - 139,936, 21,729 um2
     - 139,932, 21,722 um2
   * - die area goal
     - not a goal yet
     - 59,295 um2 (59,294 to 59,296)
   * - mutants, coverage of lines and branches
     - 30 of 30, 20 of 20; 98.9%, 98.9%
     - 30 of 30, 20 of 20; 98.9%, 98.9%

The project's own checks then passed on the same layout (``make -k -j 2`` of the scan shift, reset, SLVT, clock
tree and freeze checks, the floorplan check and equivalence, in 5 minutes): all 32 chains shifted with their traced
length and polarity, no control output unknown after reset on the RTL and on the netlist, 9.83% SLVT, the clock
trees at SS and FF in both modes (worst clock slew 55.9 ps at SS, port registers within 22.5 ps of their mean), the
freeze register by register on the synthesized netlist, all 50 floorplan and scan items, and the equivalence job
(exit 0). ``make views`` and the hand-off constraints' check of the functional mode at SS, TT and FF passed
against this sign-off run, and ``make port-timing-table`` wrote the port timing page from them.

Release run from a clean clone
------------------------------

Commit b00bf94, release 1.0, was cloned into a fresh folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran there. It rebuilt everything from the RTL (synthesis, the
flow, the ECO round, the views, the picture, the floorplan check and equivalence), ran the whole sign-off with the
release bars, which allow nothing open, and then the project's own checks::

    PASS  lock, rebuilt, size, placement, grid, design, structure, macros, bench, crossings, equiv, coverage,
          lvs, mutants, electrical, parasitics, slack, corners, gatesim, drc, power, routing, ir, rtl,
          exceptions, clocks, constrained, sdc, goals, record
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS kalimba_lod: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks then passed: the scan shift through all 32 chains, no control output unknown after reset on the RTL and
the netlist, 9.83% SLVT, the clock trees at SS and FF in both modes, the freeze on the RTL and the synthesized
netlist, all 50 floorplan and scan items, the equivalence job (exit 0), and the hand-off constraints read alone in
all six sessions of both modes and three corners, each within 1 ps of this run's port slack. The whole run took 104
minutes, about 82 of them in the sign-off command, with the command exiting 0.

The ECO layout's DEF equals f16's apart from its header lines, and the netlist equals the working copy's byte for
byte. The six committed views equalled the rebuilt ones (``rebuilt``), and every figure lay within 2% of
``runs/signoff.csv`` (``record``). CI ran on a clean clone of the same commit, with an empty home folder, beside the
release run, and passed in 17 minutes with f16's routed figures (:doc:`ci`).

The sign-off's own simulation runs of the testbench on the final netlist give the two results that the requirements
ask to be recorded (:doc:`netlist_results`): no row lost or duplicated in the three stalls runs, and every
pass-through beat exactly two cycles late, with the same lines in the release run. As before, 58 of 89,201 points of the RTL comparison rest on 20,000
random cycles, and timing, power and drop through the SRAMs rest on their typical-only views and are estimates.
