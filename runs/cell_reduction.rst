Fewer layout cells (f11 to f14)
===============================

The cell count is the design's open target. Layout f10 placed 147,168 cells against the requirements' about
82,000, and :doc:`cell_count` split that into 107,630 synthesized cells and 39,538 added by layout, 16,618 of them
hold buffers. The lane count is already at the bottom of its range, so these runs went after what layout adds and
after the synthesized netlist, without touching the frozen RTL. Each idea was judged by a full route and the ECO
round, mostly from one placement, so that only the idea differs. Two were kept: no hold margin of the flow's own,
and scan chains ordered again after the clock tree. Three were dropped. Layout f14 has 139,936 cells, 7,232 fewer
than f10, and the target stays open. A sixth try, clock gates in the decoder, is recorded in :doc:`decoder_gating`.

Runs
----

v1 to v3 start from the placement of f10, v5 and v6 from that of f11, v7 from that of f13, and the ECO variants
from the routed f13.
v4, f11, f13 and f14 are full flows from synthesis (f13 and f14 place exactly as f10, from the same netlist).
Cells are counted after the ECO round, without taps, fill and the SRAMs. Slack is the flow's own reading on
extracted parasitics. The clock-tree column is the project's check at SS, which fails above 60 ps at any pin of a
tree or with a port register over 30 ps from the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 10 9 12 13

   * - Run
     - Change
     - Hold buffers
     - Cells
     - Setup (ps)
     - Hold slow / fast (ps)
     - Clock tree
   * - f10
     - as signed off
     - 16,618
     - 147,168
     - +10.3
     - +30.6 / +11.1
     - passes
   * - v1
     - hold margin 10 ps to 0
     - 12,355
     - 142,819
     - +10.6
     - +20.2 / +3.2
     - not run
   * - v2
     - v1, chains stitched again after the tree, cut anew
     - 11,559
     - 141,774
     - +10.6
     - +23.8 / +5.3
     - not run
   * - v3
     - v2, no buffer of its own on each port
     - 12,648
     - 141,809
     - +11.3
     - +23.7 / +6.4
     - not run
   * - v4
     - synthesis at high effort alone
     - 17,424
     - 146,719
     - +11.0
     - +28.1 / +10.9
     - 104 ps
   * - f11
     - v2 and v4
     - 11,764
     - 140,967
     - +10.5
     - +20.0 / +7.2
     - not run
   * - v5
     - f11, SRAM clocks two buffers above their leaf
     - 8,396
     - 137,661
     - +10.3
     - +16.6 / +4.9
     - 106 ps
   * - f12
     - f11, SRAM clocks three buffers above their leaf
     - 7,267
     - 136,374
     - +10.6
     - +20.1 / +7.4
     - 123 ps, 38 ps
   * - v6
     - f11, SRAM clocks four buffers above their leaf
     - not counted
     - 137,310
     - +10.7
     - +16.5 / +4.8
     - not run
   * - f13
     - default synthesis, v1, chains ordered again between their two ends, SRAM clocks three up
     - 6,634
     - 137,228
     - +13.8
     - +22.3 / +7.3
     - 60.9 ps
   * - f13 ECO variants
     - clock edits aiming at 45 ps, or also splitting every net over the aim
     - --
     - 137,354 and 137,632
     - +10.3, +10.9
     - +22.3 / +7.3
     - 61.2 ps, 69.3 ps
   * - v7
     - f13 with SRAM clocks two up
     - --
     - 137,810
     - +20.4
     - +21.7 / +6.8
     - 65.6 ps
   * - f14
     - f13 without the SRAM clock change
     - --
     - 139,936
     - +10.9
     - +21.8 / +7.5
     - passes, 55.9 ps

Every run routed with no violation and no edge short of tracks at the end of global routing.

Hold margin (kept)
------------------

The flow asked every repair for 10 ps of hold slack on top of the 8 ps hold uncertainty of the constraints. Under
the sign-off aim the repair already pads the ends that meet hold narrowly, for coupling and variation, so the 10 ps
was paid a second time. With the margin at 0 (v1) the tree's repair found 3,095 ends to mend instead of 4,529, and
the layout had 4,263 fewer hold buffers. The flow's hold slack at FF fell from +11.1 to +3.2 ps. On f12, whose tree
was poor, sign-off read 27 input paths of the L1 return 3.4 ps short of hold at FF. On f13 sign-off's slack check
passed every item with the margin at 0.

Chains after the tree (kept)
----------------------------

The chains are stitched by location after the first global placement, before the tree exists. On f10's routed
netlist, 5,205 of the 17,082 shifts between registers on different leaf nets of the tree had hold buffers (6,187
buffers), against 10 of the 11,610 shifts within one leaf. ``flow/scan_restitch.tcl`` orders the registers of each
chain again after the tree, leaf by leaf, leaves along the first stitch's serpentine, and removes the buffers that
only carried old links.

The first version cut all chains anew from one order. In v2 the scan-input hold buffers at the tree fell from
1,244 to 337, though the total fell by only 796, since the repair spent part of the freed padding on other ends.
It had two faults. It walked back from ``scan_out`` through a functional inverter and moved that inverter's input,
which the equivalence check of f11's first build found (27,376 points differ, the first at ``l1_req_addr[17]``);
v2's own equivalence run then ran out of its 1,800 s. And new chain ends stood far from their ports, so sign-off
read f12's path from ``scan_in[14]`` 162 ps short of setup and the one to ``scan_out[3]`` 294 ps short, paths that
the layout flow leaves to sign-off. The script now keeps each chain's registers and its first and last register,
whose port paths were placed and timed with the first stitch, and orders only the registers between them. In f14,
22,935 of 28,707 links lie within one leaf (80%).

Port buffers (dropped)
----------------------

Every port has a buffer of its own (2,356 in f10). v3 left them out, since the constraints give each port its
outside driver or load. Placement had 1,630 fewer cells, but the routed layout had as many as v2, since the repairs
added 1,089 hold buffers and 886 setup buffers more than in v2. Where they went was not traced.

Synthesis effort (dropped)
--------------------------

At the default effort the synthesis estimate misses the clock by 30 ps, and the netlist has 107,646 cells. At high
effort it met the clock with 2 ps to spare with 106,025 cells, but the tree's repair then added 972 more hold
buffers, so v4 ended only 449 cells under f10. Its tree also differed: after the ECO round an upper branch read
104 ps of slew at SS in the project's check, where the round had copied a buffer onto a long net, and port
registers stood more than 30 ps from the mean arrival. f12 showed both faults again (123 ps, 38 ps), so the
netlist went back to the default effort.

SRAM clocks (dropped)
---------------------

Each SRAM clock pin hangs on the register tree through a buffer of its own beside the pin, on the nearest leaf
net, so the SRAM is clocked one buffer after that leaf's registers. The write data of cache bank 0 comes from the
decoder's write register, whose leaf is earlier. At the fast corner, on f10's routed layout before the ECO round,
the path read::

    clock at u_decoder.cw_data[59]          177.7 ps
    clock at cache bank 0's clk pin         232.7 ps
    SRAM hold time                           50.0 ps
    path through five hold buffers          123.3 ps    slack +20.8

Taking the SRAM's buffer from a net three buffers up the leaf's branch saved 4,593 cells on f11 (f12) and 2,708
on f13. Every SRAM path kept positive slack (on f12 at least +41 ps of setup into the SRAMs and +161 ps from their
read data at SS, and +109 ps of hold from the read data at FF, since the read data comes 218 ps after the clock).
But the SRAM buffers load branches of the tree high up, and after routing the trees read over the kit's 60 ps at
SS in the project's check: 60.9 ps at two leaf buffers behind a clock gate on f13, and 65.6 ps on an upper branch
with two buffers up (v7), where f14, the same layout without the change, reads 55.9 ps. The ECO round's clock
edits size by the layout timer, which read these nets about 10 ps under the check. Aiming them at 45 ps instead of
50 moved the miss to an upper branch (61.2 ps), and also splitting every net over the aim made five pins miss (up
to 69.3 ps). A bounded attach point (the branch's buffer within 40 um of the SRAM) reached the same nets. With no
clean tree in four tries, the change was dropped. A tree built with the SRAMs' early branches from the start, rather
than attached afterwards, was not tried.

Layout f14
----------

f14 is a full flow from synthesis at 5 threads. Its placement is f10's.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold slow / fast (ps)
     - Cells
     - Cell area (um2), utilization
   * - placement, repaired
     - +12.9
     - 0
     - +6.2 / -7.3
     - 124,509
     - 19,975, 63.7%
   * - clock tree, repaired
     - +4.0
     - 0
     - +5.2 / 0.0
     - 135,456
     - 21,304, 66.0%
   * - routed
     - +5.5
     - 0
     - +20.7 / +7.5
     - 139,827
     - 21,712, 66.7%
   * - ECO round
     - +10.9
     - 0
     - +21.8 / +7.5
     - 139,936
     - 21,729, 66.7%

Global routing started with 119,705 tracks of overflow (f10: 117,406) and ended with none short, and detailed
routing left no violation. The SLVT share is 9.8%. The final netlist is equal to the RTL, the floorplan check
passed all 50 items, and the clock-tree check passed at both corners in both modes (worst slew 55.9 ps at SS,
port registers within 22.5 ps of the mean arrival).

Of the 139,936 cells, 107,630 are synthesized, and layout adds 32,306. Among them are 9,816 hold buffers (f10:
16,618), 14,504 buffers and inverters of setup repair, 5,315 clock tree buffers, 2,384 port buffers and 909
cells of slew repair. The synthesized netlist alone is 31% over the target, so the target stays open in
``signoff/pending`` with f14's figure. The whole sign-off of f14 is recorded in :doc:`signoff_f14`.
