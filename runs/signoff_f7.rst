Whole sign-off of f7
====================

Run f7 is the layout of commit 162757b: the frozen RTL with the pre-decoder's store in packed rows, synthesis with
word names, the clock tree aimed at 35 ps in clusters of 20 um, and the routed repair on exact extraction. The
ECO round (``make eco``) then upsized 38 clock buffers and repaired timing with a 10 ps margin, and wrote the GDS
of the flow variant ``eco``. The flow took 7 minutes from synthesis to the ECO's GDS at 5 threads, and CI's run of
the same commit at 5 threads gave the same routed figures. The whole sign-off ran on the ECO layout with 10 cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold slow / fast (ps)
     - Cells
   * - placement (no repair yet)
     - -286.8
     - -100.6
     - +8.8 / -7.6
     - 125,028
   * - routed, repaired, filled
     - +7.0
     - 0
     - +30.8 / +12.1
     - 146,429
   * - ECO round
     - +10.9
     - 0
     - +30.8 / +12.1
     - 146,744

Global routing started with 106,159 tracks over on 35,056 gcell edges and ended with none short of tracks, and
detailed routing ended with no violation. Cell area is 22,264 um2 (67.6%), with 24,173 buffers and 8.9% SLVT.

Sign-off
--------

::

    PASS  lock, size, placement, structure, grid, design, bench, crossings, macros, equiv, coverage, lvs,
          electrical, parasitics, corners, slack, power, gatesim, ir, routing, drc, mutants, exceptions, clocks,
          constrained, sdc, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    FAIL  rtl          7 of 8 items passed
          fail pending/registers: nothing fails under the pending row kalimba_lod:rtl:registers: remove the row
          pass registers: 28788 of 28846 registers' next states proved equal to the RTL
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    SIGNOFF FAIL kalimba_lod (not signed off): 27 passed; failed: rtl

    slack   setup/func/SS +12.8 ps (l1_rsp_data[202] to u_l1_port.skid_data[0][202]), hold/func/FF +12.0 ps
    clocks  port_skew/func/SS/clk 17.2 ps (at most 35.5), 0 of 3094 port registers over; slew/func/TT 28.8 ps
    ir      drop/VDD 2.875 % (at most 3), drop/VSS 2.844 %
    figures: power_mw=196.06 setup_slack_ns=0.01284 hold_slack_ns=0.012033 wire_length_um=1.505e+06
             synth_cells=1.0653e+05 cell_area_um2=22264 die_area_um2=59295

The whole run took 90 minutes with 10 cores, about 70 of them in the port, exception and clock audit of the two
slow-corner sessions; its figures are in ``runs/signoff.csv``.

Every check passed on its items. The one failure is the pending row for the RTL comparison's registers, which
had stood since f3 and was still listed when the run started; sign-off fails a row under which nothing fails.
The row is gone from ``signoff/pending``, and with it the project's row for the scan ports' budget, since
constrained, exceptions and clocks passed with the scan chains' end registers counted as port registers. No whole
run has been made with the list as it now stands, so the design is not signed off until one gives SIGNOFF PASS.

The RTL comparison now pairs every register by name and proves all but 58 of 89,201 compare points, which rest on
20,000 random cycles (``u_decoder.u_pre.request_addr``, ``u_footprint.add.overflow`` and others). The two mutants
that survive are those of f3 (``kl_edge_agree.sv:131`` and ``kl_tags.sv:209``), and the bars pass with them.

The project's own checks on this layout: the scan shift passed through all 32 chains (924 or 925 registers on each
``clk`` chain, 78 on ``cfg_clk``), no control output was unknown after reset on the RTL and the netlist, and SLVT
was 8.9%. The clock-tree check failed on one pin at SS, 60.5 ps at ``clkbuf_2_0__f__031008_/A`` in func and shift
mode, against 60 ps; every pin passed at FF, insertion at SS was 317 to 385 ps, and the port registers were within
17.0 ps of their mean. The floorplan and scan check passed all 50 items on the placed and routed DEF. The
equivalence job on the ECO netlist ended inconclusive (exit 2) within its 30 minutes, with 2,489 registers
without a partner.

What is still open
------------------

* The project's clock-tree check, one pin 0.5 ps over. Its net (``clknet_0__031008_``, behind a clock gate) is
  driven by a BUFx12f already, the largest buffer that the ECO's edit uses, and the edit listed it as left over.
* The equivalence job. The sign-off's own equiv and rtl checks pass on the same netlist.
* Against the requirements, as before: 146,744 cells instead of about 82,000, the freeze one clock edge later than
  asked, and placement before repair at -287 ps.

Second whole run
----------------

With the stale row gone, a second whole run on the same ECO layout, at 10 cores with ``--record``, gave::

    PASS  lock, size, placement, structure, grid, design, bench, crossings, equiv, coverage, lvs, macros,
          parasitics, electrical, slack, corners, gatesim, power, routing, drc, ir, mutants, rtl, exceptions,
          constrained, clocks, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    SIGNOFF PASS kalimba_lod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 84 minutes, and its figures equal the first run's (setup +12.8 ps, hold +12.0 ps, 196.06 mW). Layout f7
is therefore signed off by the command, but not by the project's own scripts, since its clock-tree check fails on
the one pin above. Runs f8 and f9 (``runs/placement_repair.rst``) take that up.
