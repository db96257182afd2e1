Whole sign-off of f17, the layout of release 1.1
================================================

Layout f17 is release 1.1's: the decoder's registers behind clock gates, each gate copied among its registers
before the tree, HB delay cells for hold, every port's cell at its pin, spare-cell groups, and the route stage's
port reference picked on the routed tree (:doc:`power_and_cells`). It was built from synthesis by
``make eco`` at 8 threads, and its views by ``make views``, from the sources of commit faaaa83; the views were
committed in b79aa08.

Whole sign-off in the working copy
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit b79aa08 on f17's ECO layout. The sign-off command took 83
minutes::

    PASS  lock, rebuilt, size, placement, structure, grid, design, macros, crossings, equiv, bench, coverage,
          electrical, parasitics, slack, corners, lvs, power, gatesim, mutants, drc, ir, routing, rtl,
          exceptions, constrained, clocks, sdc, goals
    N/A   frozen, antenna, levels, faults, record
    SIGNOFF PASS kalimba_lod: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv`` again, so that release 1.1's release run is held to f17's figures. Against f16's
whole run, in the report's figures:

.. list-table::
   :header-rows: 1

   * - Item
     - f16 (release 1.0)
     - f17 (release 1.1)
   * - setup, func, SS
     - +16.9 ps
     - +14.9 ps, ``l1_rsp_data[378]`` to ``u_l1_port.skid_data[1][378]``
   * - hold, FF (func and shift)
     - +7.1 ps
     - +8.3 ps, ``u_decoder.u_pre.add_bias[4][0]`` to the scan input of ``add_bias[3][3]``
   * - hold, SS
     - +21.4 ps
     - +23.5 ps
   * - port registers' clock, SS
     - 20.0 ps from the mean
     - 13.0 ps from the mean (limit 35.5 ps), 3,106 port registers
   * - clock-pin slew, TT
     - 30.1 ps
     - 24.1 ps (limit 60 ps)
   * - static IR drop
     - VDD 2.870%, VSS 2.884%
     - VDD 2.863%, VSS 2.825% (limit 3%)
   * - power at the workload, TT
     - 197.87 mW, 90.33 mW of it in standard cells
     - 179.44 mW, 72.02 mW of it in standard cells, 2.26 mW leakage
   * - clock network power
     - 36.59 mW
     - 34.23 mW
   * - synthesized cells
     - 107,630
     - 92,878
   * - placed cells, cell area
     - 139,932, 21,722 um2
     - 121,674 with 1,422 spare cells, 20,722 um2
   * - die area goal
     - 59,295 um2
     - 59,295 um2 (59,294 to 59,296)
   * - mutants, coverage of lines and branches
     - 30 of 30, 20 of 20; 98.9%, 98.9%
     - 30 of 30, 20 of 20; 98.9%, 98.9%
   * - RTL comparison
     - 58 of 89,201 points on random cycles
     - 58 of 28,847 registers' next states on random cycles, every output, clock, reset and macro input proved

The sign-off's comparison of the final netlist with the synthesized one proved all 28,740 registers' next states,
clocks and resets with the copies of the clock gates in place. Its clock check read the tree through all 6,398
gates.

Own checks
----------

The project's own checks then ran on the same layout (``make -k -j 2 checks``) and passed, and the whole command
exited 0 after 93 minutes. All 32 chains shifted with their traced length and polarity, no control output was
unknown after reset on the RTL or the netlist, SLVT was 10.30% of the logic cells, and the clock trees passed at
SS and FF in both modes (worst clock slew 50.6 ps at SS, port registers within 16.0 ps of their mean). The freeze
held every register inside it and kept every SRAM disabled in each frozen cycle, on the RTL and on the
synthesized netlist. All 52 floorplan and scan items passed, with the longest wire from a pin to its first cell
3.1 um, and both equivalence proofs passed (exit 0). The hand-off constraints, read alone in all six sessions of
both modes and three corners, gave every interface's port slack within 1 ps of this run's.

``make port-timing-table`` then wrote the port timing page from the functional mode's three sessions. With every
port's cell at its pin, each of its rows agrees with this run's slack within 1.0 ps, where f16's scan, pass-through
and L1 inputs differed by up to 10.2 ps, and the page allows no row by name.

Release run from a clean clone
------------------------------

Commit 171f6ed, release 1.1, was cloned into a fresh folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran there. It rebuilt everything from the RTL (synthesis, the
flow, the ECO round, the views, the picture, the floorplan check and equivalence), ran the whole sign-off with the
release bars, which allow nothing open, and then the project's own checks::

    SIGNOFF PASS kalimba_lod: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks then passed, as on the working copy: the scan shift through all 32 chains, no control output unknown
after reset, 10.30% SLVT, the clock trees at SS and FF in both modes, the freeze on the RTL and the synthesized
netlist, the floorplan and scan items, both equivalence proofs, and the hand-off constraints read alone in all six
sessions, each within 1 ps of this run's port slack. The whole run took 105 minutes, 85 of them in the
sign-off command. The ECO layout's DEF equals f17's apart from its header lines, and the netlist equals it byte for
byte. The six committed views equalled the rebuilt ones (``rebuilt``), and every figure lay within 2% of
``runs/signoff.csv`` (``record``).

What was not run
----------------

The spare cells were not exercised by any fix.
