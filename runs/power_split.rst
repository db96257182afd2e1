Power and cell split of f16
===========================

Release 1.0's layout f16 draws 197.87 mW at the workload, of which 107.54 mW are the SRAMs and 90.33 mW the
standard cells. This record splits both that power and the 139,932 placed cells by group, by kind and by unit, as
a base for the measures of release 1.1. It was made by ``scripts/power_split.py`` from f16's whole sign-off run,
with nothing rebuilt::

    python3 scripts/power_split.py --power build/signoff/f16/power/instances.tsv \
        --activity build/signoff/f16/activity/activity.tcl \
        --netlist build/kalimba_lod/orfs/results/asap7/kalimba_lod/eco/6_final.v \
        --report build/signoff/f16/report.json --limits signoff/kalimba_lod.limits.toml \
        --liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib* \
            build/signoff/f16/power/macro0.lib build/signoff/f16/power/macro1.lib \
        --json power_split.json --rst power_split_tables.rst

The tables below are the script's output.
The script reads the sign-off's per-instance power table at TT, the pin activity that the sign-off annotated from
the workload run, the final netlist and the Liberty views (for pin directions). It fails on any line it cannot
read, on an instance that the netlist and the power table do not share, and when its sums differ from the
sign-off's report by more than 0.5%. On f16 its sums agree with the report to the last digit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Report (mW)
     - Sum of the split (mW)
   * - ``power_mw``
     - 197.873
     - 197.873
   * - ``macro_power_mw``
     - 107.541
     - 107.541
   * - ``clock_power_mw`` (tree buffers and clock gates)
     - 36.586
     - 36.586
   * - ``sequential_power_mw`` (flip-flops)
     - 35.067
     - 35.067
   * - ``leakage_power_mw``
     - 2.274
     - 2.274

The per-instance table holds only the Liberty power of the SRAMs. The sign-off adds the specification's figure
for each SRAM (3.5 mW per 256x128 and 2 mW per 256x64, 44 mW in all), so the split carries it as its own row.

We showed the script failing twice on bad input. With the power table cut in the middle of a line it stops with
``power-split: FAIL truncated.tsv line 188034: total differs from the sum of its parts``, and with the table cut
after 150,000 lines it stops with ``power-split: FAIL instance _108829_ of the netlist is not in the power table``.
Both runs exited 1.

How cells are recognized
------------------------

Taps, fill and decaps are recognized by their masters (``TAPCELL``, ``FILLER`` and ``DECAP``), the SRAMs by
``fakeram_``. These 152,423 physical cells and the 16 SRAMs are left out of the cell count, which leaves 139,932
standard cells, the report's ``placed_cells``. The layout's own cells are told apart by the names that the flow
gives them: ``clkbuf_*`` and ``sram_clock_buffer_*`` for the clock tree, ``hold*`` for hold buffers,
``rebuffer*`` and ``remap*`` for setup repair, ``input*`` and ``output*`` for port buffers, ``load_slew*`` for slew
and load repair, and ``scan_en_tree_*`` for the scan enable tree. The clock network is also traced from the
``clk`` and ``cfg_clk`` ports through every cell up to the clock pins, and the script fails if that trace meets a
cell that is neither a tree buffer nor a clock gate.

The registers' clock pins cannot be read from the power table, which gives one internal power per flip-flop. We
fitted each register's internal power, per master, as an energy per clock-pin transition times the clock pin's
rate, plus an energy per output and per data-input transition times their rates, all rates from the sign-off's
annotation. For the 27,380 ``SDFHx1`` RVT registers the fit gives 0.573 fJ per clock transition (R² 0.998), so an
ungated register on ``clk`` draws about 1.62 uW on its clock pin alone. Registers clocked through a gate have a
lower clock-pin rate, which is what separates the terms. Masters with fewer than 1,000 registers take the ``SDFHx1``
fit of their threshold voltage. The rest of a register's internal power, its output switching and its leakage go to
the row of register data. Note that the energy that a clock buffer spends charging the registers' clock pins is
that buffer's switching power, so it sits in the clock tree's row.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
   * - SRAMs
     - 16
     - 60.81
     - 0.66
     - 2.062
     - 63.54
     - 32.1
   * - SRAMs, the specification's figure
     - 16
     - 44.00
     - 0.00
     - 0.000
     - 44.00
     - 22.2
   * - clock tree buffers
     - 5,329
     - 14.77
     - 18.81
     - 0.012
     - 33.60
     - 17.0
   * - clock gates
     - 2,278
     - 2.29
     - 0.69
     - 0.006
     - 2.99
     - 1.5
   * - register clock pins
     - 28,739
     - 29.52
     - 0.00
     - 0.000
     - 29.52
     - 14.9
   * - register data and state
     - 28,739
     - 3.78
     - 1.75
     - 0.020
     - 5.55
     - 2.8
   * - combinational logic
     - 56,492
     - 2.64
     - 3.67
     - 0.071
     - 6.38
     - 3.2
   * - inverters behind register outputs
     - 15,927
     - 0.11
     - 0.88
     - 0.002
     - 1.00
     - 0.5
   * - hold buffers
     - 9,812
     - 0.82
     - 0.35
     - 0.001
     - 1.17
     - 0.6
   * - setup repair
     - 17,860
     - 1.27
     - 6.97
     - 0.096
     - 8.33
     - 4.2
   * - port buffers
     - 2,384
     - 0.29
     - 0.51
     - 0.000
     - 0.80
     - 0.4
   * - slew and load repair
     - 909
     - 0.18
     - 0.82
     - 0.003
     - 1.00
     - 0.5
   * - scan enable tree
     - 8
     - 0.00
     - 0.00
     - 0.000
     - 0.00
     - 0.0
   * - tie cells
     - 194
     - 0.00
     - 0.00
     - 0.000
     - 0.00
     - 0.0
   * - total
     - 139,948
     - 160.48
     - 35.12
     - 2.274
     - 197.87
     - 100.0

The clock adds up to 66.1 mW, 73% of the standard cells' 90.3 mW: 33.6 mW in the tree buffers, 3.0 mW in the
clock gates and 29.5 mW on the registers' clock pins. The registers' data, the logic, the repair cells and the
buffers of hold, ports and slew together draw about 24 mW. Leakage is 2.27 mW, of which 2.06 mW in the SRAMs.

Clock network by level from the clock ports:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Total (mW)
   * - level 1
     - 2
     - 0.03
   * - level 2
     - 2
     - 0.04
   * - level 3
     - 4
     - 0.06
   * - level 4
     - 8
     - 0.18
   * - level 5
     - 26
     - 0.53
   * - level 6
     - 135
     - 2.37
   * - level 7
     - 349
     - 6.77
   * - level 8
     - 557
     - 6.44
   * - level 9
     - 4,216
     - 16.75
   * - level 10
     - 30
     - 0.42
   * - clock gates
     - 2,278
     - 2.99

Levels count the cells from the port, clock gates included. The leaf buffers at level 9 draw 16.8 mW and the
levels 7 and 8 above them 13.2 mW.

Power by unit
-------------

Each cell is given a unit by this rule. Registers, clock gates inside wrappers and SRAMs take the unit of their
instance name (the decoder is split into its contexts, its pre-decode store, its lanes and the rest). A clock tree
cell or synthesized clock gate takes the unit of the registers that it clocks, or ``clock tree, shared`` when those
registers belong to more than one unit. The column "by sinks" instead shares each such cell's power out by the
number of registers of each unit below it. Every other cell takes the unit of the registers, clock gates or SRAMs
that its output cone reaches first, by majority at the first level where any are reached. A cell whose cone reaches
none (2,026 cells, output port buffers among them) takes the unit of the registers that feed it, by the same
rule. The 198 cells left (98 tie cells, 74 port buffers, 19 hold buffers and 7 inverters) reach none either way.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Total (mW)
     - Clock tree and gates (mW)
     - Clock tree and gates by sinks (mW)
     - Register clock pins (mW)
     - Leakage (mW)
   * - clock tree, shared
     - 1,072
     - 13.55
     - 13.55
     - 0.00
     - 0.00
     - 0.003
   * - u_decoder.g_lane
     - 14,628
     - 12.92
     - 7.49
     - 7.61
     - 2.04
     - 0.037
   * - u_decoder.g_context
     - 17,305
     - 9.45
     - 1.07
     - 5.01
     - 7.59
     - 0.014
   * - u_packer
     - 16,276
     - 8.56
     - 3.08
     - 4.27
     - 2.48
     - 0.016
   * - u_decoder.u_pre
     - 14,965
     - 8.13
     - 0.94
     - 4.03
     - 5.87
     - 0.029
   * - u_decoder (other)
     - 17,450
     - 7.54
     - 0.62
     - 2.35
     - 3.59
     - 0.056
   * - u_node_pipe
     - 5,756
     - 6.91
     - 0.56
     - 0.63
     - 0.84
     - 0.008
   * - u_footprint
     - 8,150
     - 5.52
     - 2.14
     - 2.65
     - 1.82
     - 0.013
   * - u_tags
     - 12,790
     - 4.98
     - 2.31
     - 2.88
     - 1.72
     - 0.016
   * - u_l1_port
     - 5,454
     - 4.16
     - 1.91
     - 2.34
     - 2.03
     - 0.003
   * - u_cache
     - 10,492
     - 3.95
     - 0.99
     - 2.10
     - 0.41
     - 0.007
   * - u_hit_port
     - 2,777
     - 1.82
     - 0.63
     - 0.88
     - 0.64
     - 0.001
   * - u_edge_agree
     - 6,531
     - 1.77
     - 0.68
     - 0.94
     - 0.29
     - 0.004
   * - u_staging
     - 5,428
     - 0.79
     - 0.51
     - 0.71
     - 0.05
     - 0.003
   * - u_regs
     - 626
     - 0.27
     - 0.11
     - 0.18
     - 0.15
     - 0.000
   * - unattributed
     - 198
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.000
   * - u_rst_sync
     - 11
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.000
   * - u_cfg_rst_sync
     - 23
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.000

The decoder's 10,602 ungated registers (contexts, pre-decode store and the rest) draw 17.1 mW on their clock
pins and 11.4 mW of clock tree by sinks, 28.4 mW in all, and the decoder with its lanes holds 38.0 mW of the
90.3 mW without its share of the shared tree. The lanes are gated, yet their 850 tree cells behind 180 gates draw 7.5 mW.

Cells by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - flip-flops
     - 28,739
   * - clock gates
     - 2,278
   * - inverters behind register outputs
     - 15,927
   * - other inverters
     - 4,811
   * - other buffers
     - 0
   * - clock tree buffers and inverters
     - 5,329
   * - hold buffers
     - 9,812
   * - setup repair buffers
     - 5,316
   * - setup repair inverters
     - 9,435
   * - setup repair, remapped logic
     - 3,109
   * - port buffers
     - 2,384
   * - slew and load repair buffers
     - 909
   * - scan enable tree buffers
     - 8
   * - other logic
     - 51,681
   * - tie cells
     - 194
   * - total
     - 139,932

An inverter counts as behind a register when its input is a flip-flop's output. There are 17,582 such inverters,
15,927 from synthesis and 1,655 among the setup repair's. Of them, 3,907 drive only data inputs of registers, output
ports or SRAM pins, following through buffers, and the other 13,675 have logic among their loads. Setup repair adds
5,316 buffers, 9,435 inverters and 3,109 remapped gates.

Cells by unit
-------------

A multiplexer here is an AO32 cell with two inputs on one net whose output reaches a register's data input
directly or through buffers. The netlist holds 17,420 such AO32 cells, and 9,486 of them sit ahead of registers,
7,580 in the decoder.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
     - Inverters behind flops
     - Clock tree
     - Hold buffers
     - Setup repair
     - Multiplexers ahead of flops
     - All cells
   * - u_decoder (other)
     - 2,219
     - 0
     - 1,423
     - 74
     - 100
     - 2,790
     - 1,062
     - 17,450
   * - u_decoder.g_context
     - 4,726
     - 0
     - 4,396
     - 129
     - 130
     - 1,453
     - 4,204
     - 17,305
   * - u_packer
     - 3,749
     - 476
     - 2,095
     - 744
     - 202
     - 2,777
     - 2
     - 16,276
   * - u_decoder.u_pre
     - 3,657
     - 0
     - 2,377
     - 108
     - 128
     - 2,850
     - 2,260
     - 14,965
   * - u_decoder.g_lane
     - 1,260
     - 180
     - 59
     - 850
     - 268
     - 2,194
     - 54
     - 14,628
   * - u_tags
     - 3,305
     - 377
     - 703
     - 550
     - 100
     - 1,305
     - 210
     - 12,790
   * - u_cache
     - 2,391
     - 343
     - 1,473
     - 460
     - 2,441
     - 1,237
     - 1,046
     - 10,492
   * - u_footprint
     - 1,785
     - 251
     - 1,248
     - 380
     - 110
     - 604
     - 51
     - 8,150
   * - u_edge_agree
     - 1,017
     - 161
     - 724
     - 218
     - 22
     - 566
     - 82
     - 6,531
   * - u_node_pipe
     - 1,026
     - 16
     - 694
     - 139
     - 952
     - 1,352
     - 0
     - 5,756
   * - u_l1_port
     - 1,829
     - 237
     - 287
     - 299
     - 1,127
     - 266
     - 181
     - 5,454
   * - u_staging
     - 1,030
     - 148
     - 2
     - 181
     - 3,331
     - 182
     - 2
     - 5,428
   * - u_hit_port
     - 591
     - 84
     - 333
     - 110
     - 860
     - 216
     - 293
     - 2,777
   * - clock tree, shared
     - 0
     - 5
     - 0
     - 1,066
     - 0
     - 1
     - 0
     - 1,072
   * - u_regs
     - 150
     - 0
     - 111
     - 21
     - 20
     - 56
     - 39
     - 626
   * - unattributed
     - 0
     - 0
     - 0
     - 0
     - 19
     - 6
     - 0
     - 198
   * - u_cfg_rst_sync
     - 2
     - 0
     - 1
     - 0
     - 0
     - 4
     - 0
     - 23
   * - u_rst_sync
     - 2
     - 0
     - 1
     - 0
     - 2
     - 1
     - 0
     - 11

Hold buffers
------------

A hold buffer is classed by the pins at the end of its buffer chain. Of the 3,197 ahead of SRAM pins, 3,134 end at
``wd_in``.

.. list-table::
   :header-rows: 1

   * - Feeds
     - Hold buffers
   * - SRAM pins
     - 3,197
   * - logic or other pins
     - 2,652
   * - register data inputs (D)
     - 2,420
   * - scan inputs (SI)
     - 966
   * - loads of several kinds
     - 577

What dominates
--------------

After the SRAMs, the clock takes most of the power: 66 mW of the standard cells' 90 mW sit in tree buffers,
clock gates and register clock pins. The decoder's ungated registers alone account for about 28 mW of it, while
all the logic draws 6.4 mW and setup repair 8.3 mW. Most of the cells that layout adds are setup repair (17,860)
and hold buffers (9,812). A third of the hold buffers sit ahead of SRAM write data, and only 966 now feed scan
inputs.

What was not done: the split uses the TT power table only and takes glitch power as the sign-off does (none, since
the activity comes from a run without cell delays). The register clock-pin figure is a fit, not a table lookup per
pin, and the locations in the DEF were not used.
