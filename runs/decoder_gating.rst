Clock gates in the decoder (v8 to v11, f15, dropped)
====================================================

The synthesis of f14 put 15,156 register bits behind 2,244 clock gates, and left 9,888 bits with a multiplexer on
the data input because it judged their enable late or untimed (:doc:`cell_count`). Most of them were in the decoder,
whose 10,602 registers had no gate at all. The decoder's hold is ``freeze_core || stall_chunk || !rst_n``, and
``rst_n`` there is the synchronized reset. That net comes out of the reset synchronizer's test bypass, whose input
path from the ``rst_n`` port carries the reset's timing exception, so synthesis treats every enable that reads it as
untimed and keeps the multiplexer. The cache, the packer and the L1 port already take their reset from a local
register a cycle behind the block's.

These runs gave the decoder a local reset register too, a small change in ``kl_decoder.sv``. It stays inside the
decoder and is not seen at the ports, and the 16-cycle minimum of ``rst_n`` covers the extra cycle. The bench,
coverage and mutant checks passed on it before any layout was made. Synthesis then gated 25,893 bits and kept
multiplexers only on the register port's 150 bits. The netlist fell from 107,646 to 94,391 cells, and its cell area
without the SRAMs from 16,424 to 15,365 um2.

Runs
----

Each run is a full flow from synthesis at 5 threads, on the f14 floorplan, which stays as fixed at RTL freeze, with
the number of registers behind a gate set in the synthesis script. Slack is the flow's own reading, in ps at SS.
Cells are counted without taps, fill and the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 11 9 9 9 12 12

   * - Run
     - Gates
     - Synthesis cells
     - Placed
     - Tree
     - Routed
     - Hold slow / fast
     - Routed cells
   * - f14
     - 2,244, decoder ungated
     - 107,646
     - +12.9
     - +4.0
     - +5.5
     - +20.7 / +7.5
     - 139,827
   * - v8
     - 3,815, up to 7 registers each (synthesis's own limit)
     - 94,391
     - +12.1
     - +21.1
     - -61.7
     - +13.0 / +0.1
     - 137,677
   * - v9
     - 952, up to 32 each
     - 91,049
     - +14.6
     - stopped
     - --
     - --
     - --
   * - v10
     - 2,295, up to 12 each
     - 92,526
     - -116.1
     - +0.1
     - -24.1
     - +4.9 / +0.1
     - 135,043
   * - f15
     - 1,759, up to 16 each
     - 92,894
     - +1.6
     - +7.4
     - +1.1
     - +13.5 / +0.8
     - 133,361

The first build of v8 stopped in the clock-tree stage, because the chain restitch found no path from ``scan_in[19]``
to its output. Placement repair had put the link behind the decoder's gather select, a register with a wide fanout,
nine buffers down that net's tree, and the search stopped at eight. For these runs it went 16 deep.

v8 then routed 61.7 ps short of setup, with 36.1 ns of negative slack, and its ECO round ended at -97 ps. The
worst path ran from the decoder's lane-context state to the cache write register::

                                    f14        v8
    clock at u_decoder.state[1][1]  337.2 ps   369.9 ps   (v8: twelve tree levels)
    clock at u_decoder.cw_data[777] 287.8 ps   283.6 ps   (v8: behind a clock gate)
    data path                       538.4 ps   653.9 ps
    slack                           +78.6 ps   -61.7 ps

In v8 the gated register is clocked through its gate, and the tree builder balanced the remaining ungated registers
by hanging them deeper, which spread the routed arrivals (84.6 ps by the timer after the tree, against 77.1 ps in
f14). The clock wire grew from 78 to 180 mm. The data path also changed, since the select logic was built again
without the hold multiplexers. With up to 32 registers a gate (v9), synthesis itself estimated the clock missed by
113 ps, and the run was stopped in its clock-tree stage, 18 minutes after it began, where f15 took 15 minutes to the
end of its ECO round. Twelve a gate (v10) routed 24.1 ps short. Sixteen a gate (f15) routed with 1.1 ps to spare and
went on.

ECO round of f15
----------------

The first ECO round of f15 ended at -2.6 ps setup and +0.2 ps hold at FF in the flow's reading. Sign-off's slack
check on that layout read worse at both ends::

    fail setup/func/SS: -0.008387 ns, l1_rsp_valid to u_l1_port.skid_count[1]$_SDFF_PP0_/D
    fail hold/func/FF: -0.00328 ns, u_footprint.bias_2[2]$_DFFE_PP_/QN to u_footprint.bias_3[2]$_DFFE_PP_/D;
        24 of 60851 endpoints miss

The setup miss is a port path. Port budgets count from the mean clock arrival at the port registers, which the
constraints give as one reference register. The flow had picked it after the clock tree, and the round's clock edits
then moved the arrivals, so the flow timed the L1 input against a reference about 7 ps earlier than the one sign-off
picked on the final layout. A second round extracted the layout and sourced the constraints again after its edits,
so that the reference was picked as sign-off picks it, padded hold by 5 ps, and made repair rounds for any gain. It
ended at -5.9 ps setup in the flow's reading, on two bits of one lane's result register, and +5.1 ps hold at FF.
Sign-off's slack and electrical checks on the same layout passed, with +5.4 ps of setup and +1.5 ps of hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold slow / fast (ps)
     - Cells
     - Cell area (um2), utilization
   * - placement, repaired
     - +1.6
     - 0
     - +14.1 / -9.3
     - 108,109
     - 18,316, 60.8%
   * - clock tree, repaired
     - +7.4
     - 0
     - +3.0 / 0.0
     - 129,293
     - 20,710, 64.9%
   * - routed
     - +1.1
     - 0
     - +13.5 / +0.8
     - 133,361
     - 21,204, 65.8%
   * - first ECO round
     - -2.6
     - -0.007
     - +13.7 / +0.2
     - 134,283
     - 21,461, 66.2%
   * - second ECO round
     - -5.9
     - -0.010
     - +13.7 / +5.1
     - 134,478
     - 21,472, 66.2%

Cells
-----

The layout has 5,458 fewer cells than f14, though its netlist has 14,752 fewer. The tree and the repairs took
most of the difference back. Counted by instance name in
both ECO layouts' DEF:

.. list-table::
   :header-rows: 1

   * - Kind
     - f14
     - f15
   * - flip-flops
     - 28,739
     - 28,740
   * - clock gates
     - 2,278
     - 1,793
   * - other synthesized cells
     - 72,621
     - 56,581
   * - hold buffers
     - 9,816
     - 15,413
   * - clock tree buffers
     - 5,329
     - 9,900
   * - setup repair (rebuffered and remapped cells)
     - 17,860
     - 18,894
   * - port buffers
     - 2,384
     - 2,335
   * - slew and load repair
     - 909
     - 822
   * - total
     - 139,936
     - 134,478

The hold buffers grew by 5,597, because the arrivals spread further, and the tree by 4,571 buffers over the
larger number of gated branches.

Clock tree check (failed)
-------------------------

The project's clock-tree check failed on f15 at both corners, where f14 passes with 55.9 ps of worst slew at SS
and its port registers within 22.5 ps of the mean arrival::

    func slow: clk: 52043 tree pins, 532 over the slew limit, worst slew 132.3 ps at clkbuf_leaf_1__031854_/A
    func slow: clk: 28678 sinks, insertion 369.7 to 511.8 ps (mean 409.6), skew 142.2 ps
    func slow: clk: 2803 port registers, arrival 370.5 to 493.0 ps, mean 398.9, furthest 94.1 ps from it
    func fast: clk: 52043 tree pins, 269 over the slew limit, worst slew 122.9 ps at clkbuf_leaf_1__031854_/A

With up to 16 registers a gate, the tree builder put a subtree behind each larger gate. The worst pins are inputs of
leaf buffers in such subtrees: behind ``clockgate$_1544``, an ICGx1 drives a root buffer, which the ECO round had
sized up to BUFx24 and copied, and five leaf buffers hang on that. The layout has no larger gate to choose, and the
round's clock edits size and copy buffers only. The other own checks run on f15 passed (scan shift through all 32
chains, control outputs after reset, 11.4% SLVT, and the freeze register by register).

The whole sign-off was stopped once the clock-tree check had failed, since its own clock checks could not pass
either. By then lock, size, placement, structure, grid, design, bench, equivalence and coverage had passed, and
crossings had failed::

    fail reset/rst_n: rst_n to u_regs.core_reset_sync.meta: stage 1 of 2 (u_regs.core_reset_sync.meta) must feed
        one flip-flop of its own clock and nothing else, and feeds scan_out[31], u_regs.core_reset_sync.synced

The scan stitch keeps a chain from ending on a synchronizer's first stage, but it knew a first stage only by data
from a register of another clock. The first stages of the reset synchronizers take the raw reset instead, on their
data pin, or as a constant on the data pin with the raw reset on the clear, where the reset asserts at once. In f14
none of them happened to end a chain. ``flow/scan_stitch.tcl`` now knows all five first stages of the design
(``u_rst_sync.meta``, ``u_cfg_rst_sync.meta``, ``u_regs.core_reset_sync.meta``, ``u_regs.request_sync.meta`` and
``u_regs.ack_sync.meta``).

One more build, v11, repeated f15 with the stitch fixed and with the ECO round's clock edits allowed to size the
gates too, from ICGx1 up to ICGx5. Its routed tree read 205.0 ps of worst clock slew before the edits (f14: 83.2 ps,
f15: 123.4 ps) and 249.5 ps after them, so it was stopped there. Why the edits made it worse was not traced.

Of five layouts of the gated decoder, v8 and v10 missed timing after routing, v9 was stopped in its tree stage, f15
failed the clock-tree check and v11 made the tree worse, so the change was dropped, and f14 stays the sign-off
layout. A tree built with the larger gates as roots of balanced subtrees of their own was not tried. The target of
about 82,000 placed cells stays open.
