Whole sign-off of f18, the layout of release 1.1
================================================

Layout f18 is f17 with one more edit in the ECO round: the hold buffers that the routed layout no longer needs are
removed before the round's repair (:doc:`hold_recovery`). Synthesis, placement, the clock tree and routing are
f17's. It was built by ``make eco`` at 8 threads, and its views by ``make views``, from the sources of commit
9347383; the views were committed in ae36d45.

Whole sign-off in the working copy
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit ae36d45 on f18's ECO layout. The sign-off command took 79
minutes::

    PASS  lock, rebuilt, size, placement, structure, grid, design, macros, crossings, equiv, bench, coverage,
          electrical, parasitics, slack, corners, lvs, power, gatesim, mutants, drc, ir, routing, rtl,
          exceptions, constrained, clocks, sdc, goals
    N/A   frozen, antenna, levels, faults, record
    SIGNOFF PASS kalimba_lod: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv`` again, so that release 1.1's release run is held to f18's figures. Against f17's
whole run, in the report's figures:

.. list-table::
   :header-rows: 1

   * - Item
     - f17
     - f18
   * - setup, func, SS
     - +14.9 ps
     - +21.9 ps
   * - hold, FF (func and shift) and SS
     - +8.3 ps, +23.5 ps
     - +8.3 ps, +23.5 ps
   * - power at the workload, TT
     - 179.44 mW, 72.02 mW of it in standard cells
     - 179.40 mW, 71.98 mW of it in standard cells
   * - clock network power
     - 34.23 mW
     - 34.23 mW
   * - static IR drop
     - VDD 2.863%, VSS 2.825%
     - VDD 2.863%, VSS 2.825% (limit 3%)
   * - placed cells, cell area
     - 121,674 with 1,422 spare cells, 20,722 um2
     - 120,512 with 1,422 spare cells, 20,650 um2
   * - hold buffers (``scripts/power_split.py``)
     - 5,664, 1,400 of them ahead of scan inputs
     - 4,502, 775 of them ahead of scan inputs
   * - port registers' clock, SS
     - 13.0 ps from the mean
     - 12.8 ps from the mean (limit 35.5 ps)
   * - wire length
     - 1,583.4 mm
     - 1,582.6 mm

The hold buffers that went drew little power, 0.04 mW in all, since most sat on scan inputs, whose nets switch
only with their register. Every other item of the report equals f17's to the digits shown there: synthesized
cells, mutants, coverage, the RTL comparison, the clock-pin slew and the power's SRAM share.

Own checks
----------

The project's own checks then ran on the same layout (``make -k -j 2 checks``) and passed. All 32 chains shifted
with their traced length and polarity, no control output was unknown after reset on the RTL or the netlist, SLVT
was 10.37% of the logic cells, and the clock trees passed at SS and FF in both modes (worst clock slew 50.8 ps at
SS, port registers within 16.0 ps of their mean). The freeze held every register inside it and kept every SRAM
disabled in each frozen cycle, on the RTL and on the synthesized netlist. All 52 floorplan and scan items passed,
with the longest wire from a pin to its first cell 3.1 um, and both equivalence proofs passed (exit 0). The
hand-off constraints, read alone in all six sessions of both modes and three corners, gave every interface's port
slack within 1 ps of this run's. ``make port-timing-table`` wrote the port timing page again. Its rows agree with
this run's slack within 2.4 ps (f17: 1.0 ps). The widest gaps, on the hit link's inputs, come from the reference
register, which sign-off picks at each corner and the constraints once for all corners, and which the page allows
for. ``make freeze-paths`` read the freeze paths at SS as on f17: +59.3 ps from ``isect_ready`` to the freeze
copies and +74.2 ps from the copies to the clock gates' enables.

Release run from a clean clone
------------------------------

Commit a0e42cd, release 1.1, was cloned into a fresh folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran there. It rebuilt everything from the RTL (synthesis, the
flow, the ECO round, the views, the picture, the floorplan check and equivalence), ran the whole sign-off with the
release bars, which allow nothing open, and then the project's own checks::

    SIGNOFF PASS kalimba_lod: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks then passed, as on the working copy: the scan shift through all 32 chains, no control output unknown
after reset, 10.37% SLVT, the clock trees at SS and FF in both modes, the freeze on the RTL and the synthesized
netlist, the 52 floorplan and scan items, both equivalence proofs, and the hand-off constraints read alone in all
six sessions, each within 1 ps of this run's port slack. The whole run took 101 minutes, 78 of them in the
sign-off command, while CI ran beside it for its first 19 minutes. The ECO layout's DEF and netlist equal f18's
byte for byte. The six committed views equalled the rebuilt ones (``rebuilt``), and every figure lay within 2% of
``runs/signoff.csv`` (``record``).

What was not run
----------------

The spare cells were not exercised by any fix. v15 and v16 (:doc:`hold_recovery`) got no sign-off run.
