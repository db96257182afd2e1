Power and cells of release 1.1 (v12 to v14, f17)
================================================

Release 1.1 set itself two targets beside the specification's: at most 80 mW of standard-cell power at the
workload, and at most 128,000 placed standard cells without spare cells, taps, fill, decaps and SRAMs. Release
1.0's layout f16 drew 90.3 mW in its standard cells and placed 139,932. The measures came from the split of f16
(:doc:`power_split`) and were planned before these layouts (:doc:`plan_1_1`). Layout f17 meets both targets
with 120,252 cells and 72.0 mW, keeps every check that 1.0 met, and carries the spare cells and the port
cells at their pins.

Every run is a full flow from synthesis at 8 threads on the frozen outline, with the decoder's local reset register
(commit b8811ea) and synthesis's limit of 16 registers a gate. Slack is the flow's own reading at SS after the ECO
round unless a sign-off run is named. The clock tree figures are the project's clock-tree check at SS, which fails
above 60 ps at any pin of a tree or with a port register over 30 ps from the mean arrival.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 10 12 13 13

   * - Run
     - Change
     - Synthesis cells
     - Placed cells
     - Setup, hold slow / fast (ps)
     - Standard-cell power (mW)
     - Clock-tree check
   * - f16
     - release 1.0
     - 107,630
     - 139,932
     - +10.9, +21.8 / +7.4
     - 90.3
     - passes, 55.9 ps
   * - v12
     - decoder gated, HB delay cells and the larger clock gates free for layout, the tree builder's own copies
       of clock gates
     - 92,894
     - 127,242
     - -18.5, +7.5 / +0.2
     - 71.2 (Liberty table only)
     - fails, 151 pins over 60 ps, port registers up to 56.5 ps from the mean
   * - v13
     - v12, with each clock gate copied by the flow for every cluster of its registers before the tree
     - 92,894
     - 120,567
     - +10.3, +17.7 / +6.1
     - 71.9
     - passes, 55.6 ps, 16.2 ps
   * - v14
     - v13, port cells at their pins
     - 92,894
     - 120,563
     - +16.1, +17.9 / +6.2
     - not run
     - passes, 49.7 ps, 15.9 ps
   * - f17
     - v14, spare cells, the route stage's port reference picked on the routed tree
     - 92,894
     - 120,252 and 1,422 spare cells
     - +11.3, +23.7 / +8.4 (sign-off: +14.9, +23.5 / +8.3)
     - 72.0
     - passes, 50.6 ps, 16.0 ps

The power of v12 is the sum of the standard cells in sign-off's per-instance table, which is what the report's
``power_mw`` less ``macro_power_mw`` comes to; its whole power check ran but the run was stopped before it
wrote its report. v13's figure is that difference from its sign-off run (179.33 less 107.43 mW). Every run routed
with no violation and no edge short of tracks at the end of global routing.

Gated decoder with the tree builder's copies (v12)
--------------------------------------------------

The decoder's local reset register took its hold off the synchronized reset, and synthesis gated its registers:
92,894 cells against 107,630, with 1,793 gates of up to 16 registers each. v12 let the tree builder copy the gates
itself. It made 2,991 copies but still built deep subtrees behind 647 gates, up to 18 buffers in three levels
behind a gate of 16 registers spread across the lanes, and clocked those gates early (the builder's warning
CTS-0927: a gate 174.4 ps before its last register). The tree wire came to 175 mm against f16's 78 mm. The routed
tree had 1,577 pins over 60 ps before the ECO round, and the round's clock edits made it worse: its sizing loaded
gates that had no larger size then, and its copies moved arrivals (setup -53.5 ps after the edits)::

    func slow: clk: 48469 tree pins, 1577 over the slew limit, worst slew 109.3 ps at clkbuf_leaf_7__031628_/A
    func slow: clk: 28678 sinks, insertion 296.4 to 423.6 ps (mean 365.9), skew 127.2 ps
    func slow: clk: 2803 port registers, arrival 343.6 to 402.8 ps, mean 361.8, furthest 41.0 ps from it

Sign-off's slack check on v12's ECO layout failed by 7.6 ps of setup and 4.0 ps of hold at FF. The standard cells
still drew only 71.2 mW, so the gating itself paid as planned and the tree was the fault, as in v8 to v11 and f15
(:doc:`decoder_gating`).

Clock gates among their registers (v13)
---------------------------------------

``flow/cts_pre.tcl`` now copies each gate before the tree is built, one copy for every cluster of its registers that
the tree would build as one leaf (at most 12 registers within 20 um, the builder's own cluster limits), places
each copy at its cluster's centre and sizes it for its load (ICGx1 up to 4 registers, ICGx2 up to 8, ICGx3 above).
The builder then takes each copy's input as a sink at the bottom of the tree and balances it with the time behind
the gate. It made 4,605 copies, and the tree needed 1,405 buffers instead of 5,095, with 79 mm of wire. Before the
ECO round 25 pins read over 60 ps, near the root, and the round's sizing, which may now size gates as well, took
them under it. The standard cells drew 71.9 mW and the layout placed 120,567 cells. Sign-off's slack and
electrical checks passed every item on v13.

The copies gave the equivalence check its one problem. The job that proved the final netlist against the RTL
directly ran out of its 30 minutes with 7,283 registers unpaired, while the synthesized netlist alone proved
equal in about a minute. The check is now two chained proofs, RTL to synthesized netlist and synthesized to final
netlist register by register, taking copies of one gate as powering up alike, and both pass in 50 s. A copy of
v13's netlist with one NAND2 changed to an AND2 failed the second proof (not equivalent, exit 1).

Port cells and spare cells (v14, f17)
-------------------------------------

v14 put every port's cell at its pin after the placement's repair (``flow/port_buffers.tcl``). The longest wire
from a pin to its first cell fell from 166 um on f16 to 3.1 um. f17 added the spare-cell groups after the same
repair (158 groups, 1,422 cells) and the port reference step in the route stage. The spare cells went in after
the repair because, present during it, they stopped its buffering: a trial on release 1.0's sources read
-180.6 ps after placement with them against +12.9 ps without.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - f16
     - v12
     - v13
     - f17
   * - tree buffers (``clk``)
     - 5,288
     - 5,095
     - 1,405
     - 1,511
   * - clock gates, copies included
     - 2,278
     - 4,784
     - 6,398
     - 6,398
   * - levels (builder)
     - 10
     - 10
     - 10
     - 10
   * - tree wire (builder's estimate)
     - 78 mm
     - 175 mm
     - 79 mm
     - 80 mm
   * - worst clock slew at SS, routed, after the ECO round
     - 55.9 ps
     - 111.7 ps
     - 55.6 ps
     - 50.6 ps
   * - insertion at SS, registers
     - 321.0 to 401.2 ps
     - 297.6 to 507.1 ps
     - 340.2 to 414.4 ps
     - 326.4 to 394.9 ps
   * - port registers, furthest from the mean
     - 22.5 ps
     - 56.5 ps
     - 16.2 ps
     - 16.0 ps

The freeze's reach
------------------

The freeze copies now drive the enables of 6,398 gates instead of 2,278. ``make freeze-paths`` reads the worst
setup slack at SS on the ECO layouts:

.. list-table::
   :header-rows: 1

   * - Path
     - f16
     - v13
     - f17
   * - ``isect_ready`` to the freeze copies
     - +40.8 ps
     - +48.6 ps
     - +59.3 ps
   * - freeze copies to clock gate enables
     - +79.3 ps
     - +91.3 ps
     - +74.2 ps
   * - freeze copies to any end
     - +40.6 ps
     - +80.3 ps
     - +62.6 ps

What was not done
-----------------

Only v13 and f17 got sign-off's power check. v14's power was not measured, since it differs from v13 only in
where the port cells stand. The hold margin of the repairs and the setup repair's own choices were left as in
release 1.0. The hold buffers were taken up afterwards in v15, v16 and f18 (:doc:`hold_recovery`), and f18, which
removes the surplus ones in the ECO round, became release 1.1's layout.
