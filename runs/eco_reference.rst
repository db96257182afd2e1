ECO round's reference register (f16)
====================================

Port budgets count from the mean clock arrival at the port registers, so the constraints time every port against
one reference register whose arrival is nearest that mean. The flow picks it when the clock tree is built, and
the database's constraints keep that register through routing. The ECO round then sizes, copies and repeats clock
buffers (``flow/eco_clock_slew.tcl``) and repaired the port paths against the register picked before those edits.
On f14 the edits moved the mean, and the round read the ports against a register that now came about 6 ps late.

Fix
---

The round now sources the constraints again after its clock edits, on freshly extracted wires, so that the
reference is picked on the tree that it leaves. It prints the register it picked, writes these constraints with its
database, and the ECO layout's final report reads them. At the end it prints the worst setup and hold slack of
each interface at both corners (``flow/port_slack.tcl``). Nothing before the round changed, so run f16 is f14's
final layout with the new round (commit a6e0596).

On f14's final layout, timed alone at SS by the router, the old and the new reference gave these worst port slacks
(ps)::

    interface    old reference       new reference
                 setup    hold       setup    hold
    hit_in        38.0    50.5        43.9    43.9
    node_in       55.5    42.0        61.4    35.3
    isect_in      38.6    57.1        44.5    50.4
    l1_in         31.1    33.2        37.0    26.5
    hit_out      132.9   120.8       126.3   126.7
    isect_out    116.4    81.3       109.7    87.2

The old register (``u_decoder.u_pre.add_bias[7][1]``, 352.6 ps at SS) made every input's hold look about 6.6 ps
better than it was, which is the direction in which a round can pass its own timing and fail sign-off.

f16 against sign-off
--------------------

The round picked ``u_hit_port.second_data[200]`` for ``clk`` and ``u_regs.data_in[0]`` for ``cfg_clk``, with both
corners loaded. Sign-off, one corner at a time, picked ``u_footprint.nbr_3[40]`` at SS (322.6 ps) and
``u_tags.u_miss_queue.entry_tag[31][11]`` at FF (202.2 ps) for ``clk``, and ``u_regs.data_in[0]`` and
``u_regs.data_in[20]`` for ``cfg_clk``. The round's last lines against sign-off's slack check on the same ECO layout
(``--only slack,clocks,electrical,goals``; worst slack over each interface's ports, read from the timing
folder's endpoint table), in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Round, slow setup / hold
     - Sign-off, SS
     - Round, fast setup / hold
     - Sign-off, FF
   * - hit link in
     - 43.8 / 43.8
     - 46.2 / 40.4
     - 184.8 / 14.6
     - 186.0 / 13.8
   * - pass-through in
     - 61.2 / 38.9
     - 63.7 / 35.3
     - 191.6 / 14.3
     - 192.5 / 12.3
   * - intersection ready
     - 44.5 / 50.4
     - 50.7 / 47.9
     - 200.5 / 25.8
     - 198.3 / 24.4
   * - L1 return and request ready
     - 22.2 / 35.2
     - 24.4 / 33.2
     - 148.1 / 12.9
     - 149.5 / 11.7
   * - register port in
     - 1,246.2 / 29.9
     - 1,248.0 / 30.0
     - 1,342.1 / 7.4
     - 1,342.8 / 7.1
   * - hit ready out
     - 131.1 / 131.3
     - 162.9 / 160.8
     - 255.4 / 58.0
     - 271.9 / 73.4
   * - pass-through out
     - 72.4 / 65.3
     - 117.6 / 106.2
     - 206.7 / 25.2
     - 229.7 / 48.0
   * - intersection link out
     - 110.3 / 87.0
     - 159.1 / 125.9
     - 271.9 / 32.3
     - 296.6 / 53.9
   * - L1 request out
     - 47.6 / 77.9
     - 90.3 / 119.4
     - 177.9 / 35.5
     - 200.3 / 57.2
   * - register port out
     - 983.5 / 115.6
     - 1,015.1 / 127.5
     - 1,231.2 / 50.4
     - 1,246.3 / 57.2

Inputs agree: the round reads setup 0.7 to 6.2 ps lower than sign-off and hold 0.1 ps lower to 3.6 ps higher. The
3.6 ps of hold at SS and 2.0 ps at FF are the margin by which the round's hold reading of an input can be
optimistic, and every input keeps more than that at sign-off (7.1 ps on ``reg_wdata`` at FF, the worst).

Outputs do not agree, and the round is the pessimistic side, by 12 to 50 ps in setup and hold alike. The cause is
the router's timer and not the reference: on ``isect_valid`` at SS both timers launch at the same 336.0 ps and reach
the port at the same 543.9 ps, but the router takes the reference register's arrival at the capture edge as
292.7 ps where OpenSTA takes 345.4 ps. With every derate set to 1 the router still read it 12 ps early. We did not
look further into the router's timer. Its reading can only make the round repair outputs that do not need it, so
it was left as it is.

Result
------

f16 has 139,932 cells after the round (f14: 139,936), 21,722 um2 of cells, and sign-off's slack check passed with
the same worst setup (+16.9 ps at SS) and hold (+7.1 ps at FF) as f14. The route stage's repair still reads the
ports against the register picked with the clock tree, on routed wires; the ECO round, which comes last, now picks
it again.
