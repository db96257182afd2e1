Release 1.0 against release 1.1 (f16, f17 and f18)
==================================================

Release 1.1 keeps release 1.0's ports, pins, outline, clocks, modes and function at the ports, and changes the
decoder's clock gating, the clock tree, the hold cells, the port cells and the spare cells
(:doc:`power_and_cells`). This record compares the layouts figure by figure: f16 from its whole sign-off run
(:doc:`signoff_f16`), f17, the first build of release 1.1, from its own (:doc:`signoff_f17`), and f18, release
1.1's layout, which is f17 with the surplus hold buffers removed in the ECO round, from its own
(:doc:`signoff_f18`). The tables by group and by kind below compare f16 and f17, and the last section gives what
f18 changed. Every power figure comes from the same workload, the testbench's ``test=workload`` run in the
functional mode over its whole length, which the locked limits now fix, and was split by ``scripts/power_split.py``
as in :doc:`power_split`.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f16 (1.0)
     - f17 (first 1.1 build)
     - f18 (1.1)
   * - setup slack, func, SS
     - +16.9 ps
     - +14.9 ps
     - +21.9 ps
   * - hold slack, FF / SS
     - +7.1 / +21.4 ps
     - +8.3 / +23.5 ps
     - +8.3 / +23.5 ps
   * - power at the workload, TT
     - 197.87 mW
     - 179.44 mW
     - 179.40 mW
   * - of which SRAMs
     - 107.54 mW
     - 107.42 mW
     - 107.42 mW
   * - of which standard cells (target at most 80 mW)
     - 90.33 mW
     - 72.02 mW
     - 71.98 mW
   * - clock network (tree buffers and clock gates)
     - 36.59 mW
     - 34.23 mW
     - 34.23 mW
   * - leakage
     - 2.27 mW
     - 2.26 mW
     - 2.26 mW
   * - static drop, VDD / VSS
     - 2.870 / 2.884%
     - 2.863 / 2.825%
     - 2.863 / 2.825%
   * - synthesized cells
     - 107,630
     - 92,878
     - 92,878
   * - placed cells without spare cells (target at most 128,000)
     - 139,932
     - 120,252
     - 119,090
   * - spare cells
     - none
     - 1,422
     - 1,422
   * - cell area with spare cells, utilization
     - 21,722 um2, 66.7%
     - 20,722 um2, 65.0%
     - 20,650 um2, 64.8%
   * - SLVT share of logic cells
     - 9.83%
     - 10.30%
     - 10.37%
   * - clock tree buffers, clock gates
     - 5,329, 2,278
     - 1,539, 6,398
     - 1,539, 6,398
   * - worst clock slew, SS (own check)
     - 55.9 ps
     - 50.6 ps
     - 50.8 ps
   * - clock insertion at registers, SS (own check)
     - 321.0 to 401.2 ps
     - 326.4 to 394.9 ps
     - 326.5 to 395.0 ps
   * - port registers from the mean, SS (sign-off)
     - 20.0 ps
     - 13.0 ps
     - 12.8 ps
   * - freeze: isect_ready to copies, copies to clock gate enables, SS
     - +40.8 ps, +79.3 ps
     - +59.3 ps, +74.2 ps
     - +59.3 ps, +74.2 ps
   * - longest wire from a pin to its first cell
     - 166 um
     - 3.1 um
     - 3.1 um
   * - widest gap of the Liberty views to sign-off, port timing page
     - 10.2 ps
     - 1.0 ps
     - 2.4 ps

Power by group
--------------

At TT on the workload, in mW. The clock network is the tree buffers and the clock gates, which is the report's
``clock_power_mw``.

.. list-table::
   :header-rows: 1

   * - Group
     - f16 cells
     - f16 (mW)
     - f17 cells
     - f17 (mW)
   * - SRAMs, Liberty
     - 16
     - 63.54
     - 16
     - 63.42
   * - SRAMs, the specification's figure
     - 16
     - 44.00
     - 16
     - 44.00
   * - clock tree buffers
     - 5,329
     - 33.60
     - 1,539
     - 24.83
   * - clock gates
     - 2,278
     - 2.99
     - 6,398
     - 9.41
   * - register clock pins
     - 28,739
     - 29.52
     - 28,740
     - 13.82
   * - register data and state
     - 28,739
     - 5.55
     - 28,740
     - 6.50
   * - combinational logic
     - 56,492
     - 6.38
     - 47,260
     - 6.15
   * - inverters behind register outputs
     - 15,927
     - 1.00
     - 10,373
     - 1.50
   * - hold buffers
     - 9,812
     - 1.17
     - 5,664
     - 0.48
   * - setup repair
     - 17,860
     - 8.33
     - 16,807
     - 7.43
   * - port buffers
     - 2,384
     - 0.80
     - 2,343
     - 0.63
   * - slew and load repair
     - 909
     - 1.00
     - 919
     - 1.27
   * - scan enable tree and tie cells
     - 202
     - 0.00
     - 209
     - 0.00
   * - spare cells
     - --
     - --
     - 1,422
     - 0.00

The registers' clock pins gave most of the saving, 15.7 mW, since the decoder's 10,602 registers now see their
clock only when they load. The clock network as a whole fell by 2.3 mW: the tree lost 3,790 buffers and 8.8 mW,
and the 6,398 gates, whose clock inputs switch every cycle, took 6.4 mW of that back. By unit, the decoder's
contexts went from 9.45 to 4.53 mW, its pre-decode store from 8.13 to 4.06 mW and its lanes from 12.92 to 7.32 mW.

Cells by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - f16
     - f17
   * - flip-flops
     - 28,739
     - 28,740
   * - clock gates
     - 2,278
     - 6,398
   * - inverters behind register outputs
     - 15,927
     - 10,373
   * - other inverters
     - 4,811
     - 6,070
   * - clock tree buffers and inverters
     - 5,329
     - 1,539
   * - hold buffers
     - 9,812
     - 5,664
   * - setup repair buffers
     - 5,316
     - 4,796
   * - setup repair inverters
     - 9,435
     - 7,507
   * - setup repair, remapped logic
     - 3,109
     - 4,504
   * - port buffers
     - 2,384
     - 2,343
   * - slew and load repair buffers
     - 909
     - 919
   * - scan enable tree buffers
     - 8
     - 5
   * - other logic
     - 51,681
     - 41,190
   * - tie cells
     - 194
     - 204
   * - spare cells
     - --
     - 1,422
   * - total
     - 139,932
     - 121,674
   * - total without spare cells
     - 139,932
     - 120,252

The register one more in f17 is the decoder's local reset register. Other logic lost 10,491 cells, among them the
decoder's 7,580 hold multiplexers, and the inverters behind registers fell by 5,554. The 4,605 copies of clock
gates cost fewer cells than the tree buffers (3,790 fewer) and hold buffers (4,148 fewer) that went.

Hold buffers
------------

The hold buffers ahead of SRAM pins fell from 3,197 to 1,867 (``wd_in`` from 3,134 to 1,802), since one HB delay
cell now does what several buffers did. The cause stays: the kit's SRAM views ask for about 50 ps of hold at every
corner, and the SRAM clock pins hang on a leaf of the register tree through a buffer of their own, so the write data
launched from the leaf's registers arrives too early. Clocking the SRAMs earlier was tried in release 1.0 (f12,
f13) and moved the clock-tree check over its limit. The hold buffers ahead of scan inputs rose from 966 to 1,400 on
f17. We first put that down to the gated registers' 6,398 small clock nets, on which neighbours in a chain more
often hang on different nets, but the routed paths of f17 showed otherwise: the scan inputs behind buffers have no
more clock skew than the others and 30 to 89 ps of hold slack, so the buffers were surplus once routed
(:doc:`hold_recovery`).

f18 removes such surplus hold buffers in the ECO round. Against f17 it has 1,162 fewer hold buffers (4,502), those
ahead of scan inputs down from 1,400 to 775, those ahead of register data inputs from 2,142 to 1,795, and those
ahead of SRAM pins from 1,867 to 1,769 (``wd_in`` pins from 1,802 to 1,711), all by ``scripts/power_split.py``.
Leaving the SRAM clock pins to the tree builder (v16) was also tried for the ``wd_in`` group and was worse. The
other groups of the tables above differ between f17 and f18 by at most 14 cells and 0.01 mW, and the hold buffers'
power fell from 0.48 to 0.44 mW.
