Setup repair at placement and the last clock pins (f8, f9)
=========================================================

Run f7 left two of the project's own targets open: placement read -287 ps at SS before any repair, against about
-35 ps asked of the placed design, and one ``clk`` tree pin read 60.5 ps against the kit's 60 ps clock-pin limit.
Runs f8 and f9 are full flows from synthesis of the same RTL as f7 (commit 162757b), at 5 threads.

Placement
---------

The flow repaired timing only from the clock tree on, so the placed figure was that of the netlist as synthesized
and sized for limits. Its worst paths run through 20 to 25 levels of small RVT cells::

    u_footprint.add.sum[3] -> u_footprint.fp_row[3]   25 levels, 942.4 ps arrival   -286.8 (VIOLATED)
    u_decoder.g_lane[5].u_lane.parent0_q[25]                                       -241.3 (VIOLATED)
    u_footprint.multiply.product[17]                                                -205.1 (VIOLATED)

These are sizing problems rather than depth: the same paths meet timing once the tree's repair has sized them.
f8 added a setup repair after the placer's own resizing, ahead of legalization. It stopped at -184 ps, having
resized no cell, and reported the target as out of reach (a miss over a tenth of the period). A second call on
f8's legalized placement, as a trial, took it to +12.9 ps in 32 s. The repair now follows legalization, is
called twice, and legalization runs again after each call. In f9 the first call ended at -40.3 ps and the second
at +13.1 ps.

The placement repair of f8 also rebuilt logic, and folded the scan multiplexer in front of
``u_regs.request_sync.q`` (an AO22) into an AOI22 and an inverter. The function was the same, but the scan check
and the floorplan check trace chains through the multiplexers by name, so both failed on chain 28 with 785
registers left out. The 15 multiplexers now carry ``dont_touch`` from stitching on, and f9's chains trace whole.

Clock pins
----------

The ECO round's edit gave each clock net over 55 ps at SS one size step, up to BUFx12f. f8's tree had leaf nets
of clock gates driven by BUFx12f at 71 to 74 ps before the round. With one more step to BUFx16f, 15 pins stayed
over 60 ps at SS (worst 65.9 ps at ``clockgate$_1286/CLK``). The edit now times the tree again after each step,
up to BUFx24, which left two pins over (61.3 ps), both on ``clknet_leaf_104_clk``, a net of 15 sinks over
48 x 29 um whose BUFx24 sits at one end. A net still over the aim at the largest size now hands the half of its
sinks furthest from the driver to a copy of the driver on the same input net, placed among them, so the sinks
keep their depth in the tree. On f8 that split two nets and left no pin over, worst 56.3 ps; on f9 sizing alone
sufficed (51 buffers, none split).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Routed WNS
     - After ECO
     - Hold slow / fast
     - Clock pins over 60 ps at SS, worst
     - Port registers from mean
     - Cells
   * - f7
     - -286.8
     - +7.0
     - +10.9
     - +30.8 / +12.1
     - 1, 60.5 ps
     - 17.0 ps
     - 146,744
   * - f8, repair before legalization
     - -178.0
     - +11.1
     - +10.7
     - +35.3 / +11.7
     - 0, 56.3 ps (after the split)
     - 27.9 ps
     - 146,736
   * - f9, two calls after legalization
     - +13.1
     - +4.4
     - +10.4
     - +31.3 / +11.7
     - 0, 56.6 ps
     - 20.5 ps
     - 146,945

f9's placement holds 124,420 cells (19,986 um2, 63.7%), and hold at FF reads -7.0 ps there, as before, since hold
is repaired once the tree is built. Global routing started with 108,150 tracks over on 34,458 gcell edges and
ended with none short, and detailed routing ended with no violation. On f9's ECO layout every own check passed:
the scan shift through all 32 chains, no control output unknown after reset on the RTL and the netlist, 9.4%
SLVT, the clock trees at both corners in both modes (insertion 331 to 404 ps at SS, port registers within 20.5 ps
of their mean), and all 50 floorplan and scan items on the placed and routed DEF. The flow took 7 minutes from
synthesis to the ECO's GDS.

f8 was not signed off, since its scan check failed. The whole sign-off of f9 was stopped once its RTL comparison had
failed, 36 minutes in: the RTL in the working tree already held the freeze change of f10
(``runs/freeze_reach.rst``), and the comparison found the next states of the 12 freeze registers different. The 22
checks that had finished by then passed. f9 was not run again,
since f10 supersedes it.
