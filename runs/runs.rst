Runs
====

Every run of the full-size design that decided something. Slack is in ps at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, 21 ps setup and 8 ps hold uncertainty; hold is given at the slow and fast corners. Placement figures
use placement-estimated wires, routed figures extracted parasitics. Area is standard-cell area without the SRAMs
(16,854 um2). The record of each run is the ``.rst`` file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 14 12 9 11 12 13 9 6 16

   * - Run
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold slow / fast
     - Overflow
     - DRC
     - Cells
     - Cell area (um2), utilization
   * - :doc:`trial_synthesis` t1
     - synthesis
     - -396 (ideal)
     - -111.4
     - --
     - --
     - --
     - 105,562
     - 16,297
   * - :doc:`trial_placement` t1p
     - placement
     - -339.9
     - -1,344.4
     - +19.9 / -5.3
     - 0.099 (placement)
     - --
     - 123,713
     - 19,917, 64.8%
   * - :doc:`trial_placement` t2p
     - placement
     - -403.2
     - -409.2
     - +20.1 / -2.8
     - --
     - --
     - 125,178
     - 19,928, 64.8%
   * - :doc:`trial_placement` t2p-regions
     - placement
     - -465.8
     - -754.0
     - +22.9 / +1.1
     - --
     - --
     - 124,881
     - 19,873
   * - :doc:`trial_placement` t2r
     - detailed route
     - -76.9
     - -93.4
     - +13.4 / +10.2
     - 9,989 tracks first pass, 0 at the end
     - 2
     - 139,794
     - 21,519, 67.6%
   * - :doc:`first_full_pass` f0
     - GDS, sign-off by groups
     - -58.5
     - -39.7
     - +17.1 / +9.4
     - 0 at the end
     - 0
     - 152,646
     - 23,024, 68.7%
   * - :doc:`rtl_timing` p-runs
     - placement, unit by unit
     - see record
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`frozen_routing` f1 (four-cycle decoder)
     - detailed route, stopped
     - -0.4 (tree)
     - -0.0004
     - +23.6 / +9.9
     - 49.6% of the die over capacity
     - 50,214, stopped
     - 154,487
     - 24,204
   * - :doc:`frozen_routing` f2 (signed design)
     - GDS, whole sign-off
     - -141.7
     - -33.8
     - +19.8 / +10.2
     - 15% of the die over 100% in the first pass, none at the end
     - 0
     - 151,040
     - 22,807, 68.5%
   * - :doc:`signoff` f3 (frozen design, 8 um output strip)
     - GDS, whole sign-off
     - +2.2 (flow), -2.0 (sign-off)
     - 0 (flow)
     - +22.2 / +11.6
     - 117,770 tracks over on 37,809 gcell edges in the first pass, none short of tracks at the end
     - 0
     - 151,954
     - 22,668, 68.3%
   * - :doc:`closing` f4 (exact extraction in the routed repair)
     - GDS and ECO; sign-off stopped after slack and electrical passed
     - +0.4, +11.5 after the ECO
     - 0
     - +31.1 / +12.3
     - 113,691 in the first pass, none short at the end
     - 0
     - 154,343
     - 22,910, 68.7%
   * - :doc:`closing` f5 (tree aim 35 ps, clusters 20 um)
     - GDS and ECO; sign-off stopped after the RTL comparison
     - +16.3
     - 0
     - +31.4 / +12.3
     - 115,208 in the first pass, none short at the end
     - 0
     - 151,265
     - 22,617, 68.2%
   * - :doc:`closing` f6 (packed pre-decoder arrays, clock buffer ECO)
     - GDS and ECO; sign-off stopped after the RTL comparison
     - +2.3, +10.3 after the ECO
     - 0
     - +34.6 / +11.6
     - 114,021 in the first pass, none short at the end
     - 0
     - 151,084
     - 22,623, 68.2%
   * - :doc:`signoff_f7` f7 (pre-decoder store in packed rows)
     - GDS and ECO, whole sign-off
     - +7.0, +10.9 after the ECO
     - 0
     - +30.8 / +12.1
     - 106,159 in the first pass, none short at the end
     - 0
     - 146,744
     - 22,264, 67.6%
   * - :doc:`placement_repair` f8 (setup repair before legalization)
     - GDS and ECO; scan check failed, not signed off
     - -178.0 placed, +11.1 routed, +10.7 after the ECO
     - -35.4 placed, 0 routed
     - +35.3 / +11.7
     - 111,420 in the first pass, none short at the end
     - 0
     - 146,736
     - 22,199, 67.5%
   * - :doc:`placement_repair` f9 (repair after legalization, scan multiplexers kept)
     - GDS and ECO, own checks; whole sign-off stopped
     - +13.1 placed, +4.4 routed, +10.4 after the ECO
     - 0
     - +31.3 / +11.7
     - 108,150 in the first pass, none short at the end
     - 0
     - 146,945
     - 22,108, 67.3%
   * - :doc:`freeze_reach` f10 (freeze from the skid's next state)
     - GDS and ECO, whole sign-off
     - +12.9 placed, 0.0 routed, +10.3 after the ECO
     - 0
     - +30.6 / +11.1
     - 117,406 in the first pass, none short at the end
     - 0
     - 147,168
     - 22,215, 67.5%

   * - :doc:`cell_reduction` f11 (high-effort synthesis, no hold margin, chains after the tree)
     - GDS and ECO
     - +13.2 placed, +15.2 routed, +10.5 after the ECO
     - 0
     - +20.0 / +7.2
     - not kept
     - not kept
     - 140,967
     - 21,852, 66.9%
   * - :doc:`cell_reduction` f12 (f11, SRAM clocks three buffers up)
     - GDS and ECO; sign-off slack and clock-tree check failed
     - +13.2 placed, +2.2 routed, +10.6 after the ECO
     - 0
     - +20.1 / +7.4
     - 109,631 in the first pass, none short at the end
     - 0
     - 136,374
     - 21,420, 66.2%
   * - :doc:`cell_reduction` f13 (default synthesis, chains kept between their ends)
     - GDS and ECO; clock-tree check failed
     - +12.9 placed, +4.4 routed, +13.8 after the ECO
     - 0
     - +22.3 / +7.3
     - 119,301 in the first pass, none short at the end
     - 0
     - 137,228
     - 21,516, 66.3%
   * - :doc:`cell_reduction` f14 (f13 without the SRAM clock change)
     - GDS and ECO, whole sign-off
     - +12.9 placed, +5.5 routed, +10.9 after the ECO
     - 0
     - +21.8 / +7.5
     - 119,705 in the first pass, none short at the end
     - 0
     - 139,936
     - 21,729, 66.7%
   * - :doc:`signoff_f14` f14 rebuilt by ``make signoff`` from a clean clone of 43c3795
     - GDS and ECO, whole sign-off, own checks
     - as f14, DEFs identical
     - 0
     - as f14
     - as f14
     - 0
     - 139,936
     - 21,729, 66.7%
   * - :doc:`decoder_gating` v8 (decoder gated, up to 7 registers a gate)
     - routed, ECO round
     - +12.1 placed, -61.7 routed, -97.3 after the ECO
     - -36.1 routed
     - +13.0 / +0.1 routed
     - not kept
     - not kept
     - 137,677 routed
     - 21,764 routed
   * - :doc:`decoder_gating` v9 (up to 32 a gate)
     - clock tree, stopped
     - +14.6 placed
     - 0
     - --
     - --
     - --
     - 106,164 placed
     - --
   * - :doc:`decoder_gating` v10 (up to 12 a gate)
     - routed
     - -116.1 placed, -24.1 routed
     - -8.7 routed
     - +4.9 / +0.1 routed
     - not kept
     - not kept
     - 135,043 routed
     - 21,500 routed
   * - :doc:`decoder_gating` f15 (up to 16 a gate)
     - GDS and ECO; clock-tree check and sign-off crossings failed
     - +1.6 placed, +1.1 routed, -5.9 after the ECO
     - -0.010 after the ECO
     - +13.7 / +5.1
     - 130,811 in the first pass, none short at the end
     - 0
     - 134,478
     - 21,472, 66.2%
   * - :doc:`decoder_gating` v11 (f15, gates sized by the ECO round's clock edits)
     - ECO round's clock edits, stopped
     - +0.8 routed
     - 0
     - +10.2 / +0.1 routed
     - not kept
     - not kept
     - 133,017 routed
     - 21,214 routed
   * - :doc:`eco_reference` f16 (f14 with the ECO round's reference picked after its clock edits); :doc:`signoff_f16`
     - GDS and ECO, whole sign-off, own checks
     - +12.9 placed, +5.5 routed, +16.9 at sign-off
     - 0
     - +21.4 / +7.1 at sign-off
     - as f14
     - 0
     - 139,932
     - 21,722, 66.7%
   * - :doc:`signoff_f16` f16 rebuilt by ``make signoff`` with the release bars from a clean clone of b00bf94
     - GDS and ECO, views, whole sign-off with ``--release``, own checks
     - as f16, ECO DEF identical
     - 0
     - as f16
     - as f16
     - 0
     - 139,932
     - 21,722, 66.7%
   * - :doc:`power_and_cells` v12 (decoder gated, the tree builder's own copies of clock gates)
     - GDS and ECO; clock-tree check and sign-off slack failed
     - +17.6 placed, +0.5 routed, -18.5 after the ECO
     - -0.959 after the ECO
     - +7.5 / +0.2
     - 149,487 in the first pass, none short at the end
     - 0
     - 127,242
     - 21,025, 65.5%
   * - :doc:`power_and_cells` v13 (v12 with each clock gate copied for every cluster of its registers)
     - GDS and ECO, own clock-tree check, sign-off slack, electrical and power
     - +17.6 placed, +16.3 routed, +10.3 after the ECO
     - 0
     - +17.7 / +6.1
     - 112,150 in the first pass, none short at the end
     - 0
     - 120,567
     - 20,664, 64.9%
   * - :doc:`power_and_cells` v14 (v13 with the port cells at their pins)
     - GDS and ECO, own clock-tree and floorplan checks
     - -14.6 placed, +16.1 after the ECO
     - 0
     - +17.9 / +6.2
     - 106,541 in the first pass, none short at the end
     - 0
     - 120,563
     - 20,662, 64.9%
   * - :doc:`power_and_cells` f17 (v14 with spare cells and the route stage's port reference), first build of
       release 1.1
     - GDS and ECO, views, whole sign-off, own checks
     - -14.6 placed, +10.6 routed, +11.3 after the ECO
     - 0
     - +23.7 / +8.4
     - 111,855 in the first pass, none short at the end
     - 0
     - 120,252 and 1,422 spare cells
     - 20,722, 65.0%
   * - :doc:`signoff_f17` f17 rebuilt by ``make signoff`` with the release bars from a clean clone of 171f6ed
     - GDS and ECO, views, whole sign-off with ``--release``, own checks
     - as f17, ECO DEF identical
     - 0
     - as f17
     - as f17
     - 0
     - 121,674
     - 20,722, 65.0%
   * - :doc:`hold_recovery` v15 (f17 with the chains ordered by clock arrival)
     - GDS and ECO
     - +5.8 routed, +11.1 after the ECO
     - 0
     - +24.0 / +8.5
     - not read
     - not read
     - 121,047 and 1,422 spare cells
     - 20,775, 65.1%
   * - :doc:`hold_recovery` v16 (f17 with the SRAM clock pins left to the tree builder)
     - GDS and ECO
     - +14.4 after the ECO
     - 0
     - +21.8 / +0.7
     - not read
     - not read
     - 122,137 and 1,422 spare cells
     - 20,859
   * - :doc:`hold_recovery` f18 (f17 with surplus hold buffers removed in the ECO round), release 1.1
     - GDS and ECO, views, whole sign-off, own checks
     - -14.6 placed, +10.6 routed, +18.0 after the ECO
     - 0
     - +23.7 / +8.4
     - as f17
     - 0
     - 119,090 and 1,422 spare cells
     - 20,650, 64.8%
   * - :doc:`signoff_f18` f18 rebuilt by ``make signoff`` with the release bars from a clean clone of a0e42cd
     - GDS and ECO, views, whole sign-off with ``--release``, own checks
     - as f18, ECO DEF identical
     - 0
     - as f18
     - as f18
     - 0
     - 120,512
     - 20,650, 64.8%
   * - :doc:`register_port_reset` f19a (register-port repair, release 1.1's scripts)
     - GDS and ECO, own clock-tree check failed (93.8 ps slew, port registers 45.3 ps from the mean)
     - +10.8 after the ECO (router)
     - 0
     - -- / +8.2 (router)
     - --
     - 0
     - --
     - --
   * - :doc:`register_port_reset` f19b (f19a, no clock split at or under 58 ps)
     - GDS and ECO, clock-tree check passed, floorplan check failed (18.95 um from a pin to its cell)
     - +13.0 after the ECO (router)
     - 0
     - -- / +8.3 (router)
     - --
     - 0
     - --
     - --
   * - :doc:`register_port_reset` f19c (north edge above the staging SRAMs kept free of pins)
     - GDS and ECO, floorplan check passed, clock-tree check failed (78.9 ps slew)
     - +11.7 after the ECO (router)
     - 0
     - -- / +4.8 (router)
     - --
     - 0
     - --
     - --
   * - :doc:`register_port_reset` f19 (f19c, upper tree levels sized only above 58 ps), release 1.2
     - GDS and ECO, views, whole sign-off, own checks
     - +7.0 routed, +19.0 after the ECO
     - 0
     - +17.9 / +4.3
     - --
     - 0
     - 120,855 and 1,422 spare cells
     - 20,758, 65.0%
   * - :doc:`lane_cost` l7, l8 (frozen RTL at 7 and 8 lanes)
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 109,583 and 107,945
     - 16,651 and 16,507

The whole sign-off of f10 is recorded in :doc:`signoff_f10`, and its cell count, split by kind of cell against the
planned 82,000, in :doc:`cell_count`. The variants v1 to v7 that decided what went into f11 to f14 are in
:doc:`cell_reduction`, and the whole sign-off of f14 in :doc:`signoff_f14`. The decoder's clock gates, tried in v8
to v11 and f15 and dropped, are in :doc:`decoder_gating`. f16, the layout of release 1.0, is recorded in
:doc:`eco_reference` and :doc:`signoff_f16`, its two netlist results in :doc:`netlist_results`, its hand-off
views against sign-off in :doc:`handoff_views`, and the CI runs in :doc:`ci`. Release 1.1's power and cell
measures, split from f16 in :doc:`power_split` and planned in :doc:`plan_1_1`, were tried in v12 to v14 and f17
(:doc:`power_and_cells`), and f17's whole sign-off is in :doc:`signoff_f17`. The hold buffers' causes and the
changes tried for them, v15, v16 and f18, are in :doc:`hold_recovery`, and f18's whole sign-off, which made it
release 1.1's layout, is in :doc:`signoff_f18`. The register port's repair under ``rst_n``, the builds f19a to
f19c that failed the project's own checks, and the whole sign-off of f19, the layout of release 1.2, are in
:doc:`register_port_reset`.
