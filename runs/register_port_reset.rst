Register port under rst_n, and layout f19 (release 1.2)
======================================================

Cause
-----

The ``cfg_clk`` side of the register port keeps its own copy of ``rst_n``, whose assertion is asynchronous so that
no acknowledge reaches ``reg_ack`` while ``rst_n`` is low. In release 1.1 that copy cleared the returning
acknowledge's synchronizer, so the synchronizer's output changed between ``cfg_clk`` edges and fed the next state
of ``request_level``, ``reg_ack`` and ``reg_rdata``, 34 registers that ``rst_n`` does not reset. Where ``rst_n``
falls within the spread of that clear's arrival at their data pins, around the edge at which an access is
acknowledged, they disagree. ``reg_ack`` can rise while ``request_level`` stays high, so the ``clk`` side performs
the access again after the release, and its acknowledge is taken for the next access, which is lost. A zero-delay
simulation never shows it, and no timing check bounds it, since ``rst_n`` is asynchronous to ``cfg_clk``.

Fix
---

The acknowledge synchronizer is now reset by ``cfg_rst_n`` alone, so its output changes only at ``cfg_clk``
edges. ``reg_ack``'s register takes it only while the ``cfg_clk`` copy of ``rst_n`` is high and is the only
register that samples that copy. ``request_level`` drops in the cycle after ``reg_ack`` rises, and ``reg_rdata``
loads from signals that change only at edges, so both follow ``reg_ack``'s decision (commit 3dd5e73). ``reg_ack``
rises at the same edge as before. The handshake returns to idle one ``cfg_clk`` cycle later.

Test
----

``make regs-skew`` synthesizes ``kl_regs`` alone, puts a delay ahead of every flip-flop's data input and drops
``rst_n`` in 5 ps steps across 150 ps either side of six edges of a write and of a read (732 falls for each of
seven delay profiles, about 2 s). Each case must see three acknowledges in order, no access repeated or lost, and
the last read return the last write.

.. list-table::
   :header-rows: 1

   * - Register port
     - Directed profile (``reg_ack`` and ``reg_rdata`` 40 ps later than ``request_level``)
     - Six random profiles (0 to 60 ps on every input)
   * - release 1.1 (1f52ec3)
     - 16 faults. With ``rst_n`` 20 ps before the acknowledge edge: ``write 9 acknowledged with set_bias 5``,
       ``last read returned 5``, ``write 5 performed again after its acknowledge``
     - faults in every profile where ``reg_ack``'s input is later than ``request_level``'s (10 to 16 each)
   * - repaired (3dd5e73)
     - 0 faults. The same fall is acknowledged at that edge, 20 ps after the fall, and is complete; the write
       of 9 is performed and read back
     - 0 faults

The top-level testbench's twelve runs pass on the repaired RTL (22.3 s in ``tb/run_bench.sh``). A copy of the
RTL whose ``reg_ack`` ignores the ``cfg_clk`` copy of ``rst_n`` fails its resets run with 8 errors
(``reg_ack rose at 12486207 ps, 6958 ps after rst_n fell and before its release``). Not covered by the skew
check: the release of ``rst_n``, ``cfg_rst_n``, a repeated write of the same value, and delays anywhere but on the
data inputs (:doc:`../doc/verification`, Known gaps).

Layout
------

The RTL change moves synthesis by a few cells, and with it the whole placement and clock tree, so f19 is a new
layout from the same scripts as release 1.1's f18, built by ``make signoff`` at the Makefile's five threads. Its
first builds failed the project's own checks, and two flow scripts changed before it passed.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Build
     - Failure
     - Change that followed
   * - f19a
     - Clock-tree check: 7 pins over 60 ps (93.8 ps at ``clkbuf_3_2_0_clk/A``), 85 port registers up to 45.3 ps
       from the mean. The ECO round had split ``clknet_3_2_0_clk``, left at 55.9 ps after sizing, with a copy of
       its driver on the net in front, whose new wire was not yet routed: that net read 59 ps on the old wires
       and 94 ps once routed. Before the ECO round the routed tree read 62.0 ps in both the round's timer and the
       check.
     - Split only above 58 ps (7fbfd36). The round then sized 112 buffers and split nothing, and the check passed
       (56.9 ps, port registers within 19.5 ps).
   * - f19b
     - Floorplan check: ``pins within 8 um of their first cells``, 18.95 um from ``l1_req_addr[20]`` to its buffer.
       The pin placer put the pin above a staging SRAM, which lies flush with the north edge, and the nearest
       free site was beside the SRAM.
     - The edge above each staging SRAM and its keep-out is excluded from pin placement (10e8176); longest wire
       3.26 um.
   * - f19c
     - Clock-tree check on the new placement: 78.9 ps at ``clkbuf_3_0_0_clk/A``, port registers up to 32.3 ps
       from the mean. The round had sized up ``clkbuf_2_0_0_clk`` at 55.2 ps; legalization moved it, and its 163
       um net was routed again among finished wires, 181.8 um becoming 199.9 um with 33 um on M2 to M4.
       Sourcing the route stage's layer settings before the round's routing gave a byte-identical result and
       was not kept.
     - Drivers of nets whose farthest sink is over 60 um away are sized only above 58 ps (e793e62).
   * - f19
     - --
     - Clock-tree check passes: 57.2 ps at SS, port registers within 18.5 ps of the mean. Floorplan check passes.

Whole sign-off of f19
---------------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit e793e62 on f19's ECO layout and built f19's views. The
sign-off command took 119 minutes, most of it in the exception audit::

    PASS  lock, size, placement, structure, design, grid, macros, bench, crossings, coverage, equiv, mutants,
          electrical, parasitics, slack, corners, lvs, gatesim, drc, power, routing, ir, rtl, exceptions,
          constrained, clocks, sdc, goals
    FAIL  rebuilt      0 of 6 items passed
    N/A   frozen, antenna, levels, faults, record (21 figures written to runs/signoff.csv)
    SIGNOFF FAIL kalimba_lod (not signed off): 28 passed; failed: rebuilt

``rebuilt`` failed because the committed views were still f18's when the run began. f19's views were committed
next (7ae1c51), and ``signoff run --only rebuilt`` on the same build then passed (6 of 6). The size check read
``92026 cells (at most 1.23e+05), buffers and ties aside; 82000 planned``, against the limits' new plan of 82,000
cells. Against f18's whole run, in the report's figures:

.. list-table::
   :header-rows: 1

   * - Item
     - f18 (release 1.1)
     - f19
   * - setup, func, SS
     - +21.9 ps
     - +19.0 ps
   * - hold, FF (func and shift) and SS
     - +8.3 ps, +23.5 ps
     - +4.3 ps, +17.9 ps
   * - power at the workload, TT
     - 179.40 mW, 71.98 mW of it in standard cells
     - 178.98 mW, 71.53 mW of it in standard cells
   * - clock network power, leakage
     - 34.23 mW, 2.26 mW
     - 33.64 mW, 2.32 mW
   * - static IR drop
     - VDD 2.863%, VSS 2.825%
     - VDD 2.860%, VSS 2.821% (limit 3%)
   * - synthesized cells, placed cells, cell area
     - 92,878, 120,512 with 1,422 spare cells, 20,650 um2
     - 92,347, 122,277 with 1,422 spare cells, 20,758 um2
   * - port registers' clock, SS
     - 12.8 ps from the mean
     - 16.5 ps from the mean (limit 35.5 ps)
   * - wire length
     - 1,582.6 mm
     - 1,576.7 mm
   * - mutants, coverage
     - 30 of 30 and 20 of 20, 98.9% of lines
     - 30 of 30 and 20 of 20, 98.9% of lines and 98.7% of branches

Hold at FF is the smallest margin this design has been signed off with. The worst path is the register port's
input ``reg_addr[2]`` into ``u_regs.address_in[2]``, in both modes, which the ECO round's timer read at 8.5 ps
(it reads input hold up to a few ps higher than sign-off, :doc:`eco_reference`).

Own checks
----------

The project's own checks ran after the sign-off command on the same layout and passed. All 32 chains shifted with
their traced length and polarity, no control output was unknown after reset on the RTL or the netlist, SLVT was
15.26% of the logic cells (f18: 10.37%), and the clock trees passed at SS and FF in both modes (worst clock slew
57.2 ps at SS, port registers within 18.5 ps of their mean). The freeze held every register inside it and kept
every SRAM disabled in each frozen cycle, on the RTL and on the synthesized netlist. All 52 floorplan and scan items
passed, with the longest wire from a pin to its first cell 3.26 um, and both equivalence proofs passed. The
hand-off constraints passed in all six sessions. ``make freeze-paths`` read +90.3 ps from ``isect_ready`` to the
freeze copies and +77.8 ps from the copies to the clock gates' enables at SS (f18: +59.3 and +74.2 ps).

``make port-timing-table`` wrote the port timing page again and failed on one row: the register port's inputs,
setup at SS, where the view implies 1,286.9 ps of slack and sign-off measured 1,289.9 ps, just over the page's 3 ps
agreement (f18: within 2.4 ps on every row). Every other row agrees within 3 ps. The gap was not looked into
further. The page is committed as written, and the miss is listed in the release notes.

Release run
-----------

A clone of 7ae1c51 built f19 from the RTL with ``make`` of the GDS, views, picture, floorplan check and
equivalence, and was then moved to c7a0afe, the release commit, whose changes since 7ae1c51 are records and
documents only. Its ECO DEF and netlist equal the working copy's byte for byte. ``make signoff
SIGNOFF_ARGS=--release`` then ran there. The sign-off command took about 125 minutes, again mostly in the exception
audit::

    SIGNOFF PASS kalimba_lod: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock``, ``rebuilt`` (6 of 6) and ``record`` (23 of 23 figures within 2% of f19's) among the passes. The
project's own checks that ``make signoff`` runs after the command had not finished when this record was written;
they passed on the same layout in the working copy (above).
