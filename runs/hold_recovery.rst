Hold buffers of release 1.1 (v15, v16, f18)
============================================

Layout f17 carried 5,664 hold buffers. Two groups stood out, those ahead of the SRAMs' write data (``wd_in``) and
those ahead of scan inputs, and release 1.1's plan asked for each group's cause in the paths and a fix there. This
record reads both groups on f17's routed layout, and then tries three changes. v15, v16 and f18 start from f17's
placement (the same netlist) and run the flow from there with ``make eco``. A rebuild of f17 from that placement
with unchanged scripts gave an ECO DEF byte for byte equal to f17's, so every difference below comes from the
change.

Hold buffers are classed by the pins at the end of each buffer chain. The counts in the table come from a short
netlist trace that is not one of the project's scripts, with the same rule for every run. ``scripts/power_split.py``
classes by the same rule but stops at inverters and counts the SRAM pins reached rather than the buffers, so it
gives 1,802 ``wd_in`` pins on f17 where the trace gives 1,818 buffers.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 9 9 9 10 12

   * - Run
     - Change
     - Hold buffers
     - ``wd_in``
     - scan inputs
     - register D
     - Placed cells
     - Setup, hold slow / fast (ps)
   * - f17
     - release 1.1 as first built
     - 5,664
     - 1,818
     - 1,400
     - 2,146
     - 121,674
     - +11.3, +23.7 / +8.4
   * - v15
     - chains ordered by clock arrival
     - 6,213
     - 1,818
     - 1,206
     - 2,681
     - 122,469
     - +11.1, +24.0 / +8.5
   * - v16
     - SRAM clock pins left to the tree builder
     - 7,574
     - 1,850
     - 2,036
     - 3,132
     - 123,559
     - +14.4, +21.8 / +0.7
   * - f18
     - f17 with hold buffers that the routed layout no longer needs removed in the ECO round
     - 4,502
     - 1,712
     - 775
     - 1,797
     - 120,512
     - +18.0, +23.7 / +8.4

Placed cells include f17's 1,422 spare cells. Slack is the flow's own reading at SS after the ECO round.

Scan inputs on f17
------------------

A timing session on f17's final netlist and parasitics, with the kit's FF views and the shift mode's constraints,
read every scan input's hold slack and the clock arrivals at the launching and the capturing register. Of the
28,725 scan inputs, 1,136 are behind hold buffers. Their clock skew is no larger than that of the others:

.. list-table::
   :header-rows: 1

   * - Capturing clock less launching clock
     - Behind hold buffers
     - Without
   * - -15 to -5 ps
     - 33
     - 213
   * - -5 to +5 ps
     - 955
     - 27,216
   * - +5 to +15 ps
     - 136
     - 140
   * - from a ``scan_in`` port
     - 12
     - 20

Their hold slack, with the buffers in place, is 30 to 89 ps for all but three of them (903 at 40 ps or more), where
the scan inputs without buffers mostly read 20 to 40 ps (20,656 of 27,589). The functional mode reads the same
slacks, since the scan input's hold check does not depend on ``scan_en``. So on the routed layout these buffers are
not needed. The tree's repair put 3,358 hold buffers in at the clock-tree stage, on the built tree with placement's
wire estimate, and no later step takes a hold buffer out.

Chains ordered by clock arrival (v15, dropped)
----------------------------------------------

The first change went after skew anyway. A version of ``flow/scan_restitch.tcl``, not kept, read every register's
clock arrival on the built tree and took the leaves within a window of 20 um along the serpentine latest first, so
that a shift goes to an earlier or equal clock except at the first link of a window. The links to a leaf clocked
more than 5 ps later fell from 871 to 454. The scan-input hold buffers fell only from 1,400 to 1,206, while those
ahead of register data inputs rose by 535, and the layout had 795 more cells. The tree's repair at the clock-tree
stage put in 3,328 hold buffers against 3,358, so the order barely mattered there. This agrees with the reading
above, and the change was dropped.

SRAM clocks by the tree builder (v16, dropped)
----------------------------------------------

The ``wd_in`` buffers have a plain cause. The kit's SRAM views ask for about 50 ps of hold on ``wd_in`` at every
corner, and the SRAM clock pin, on a leaf of the register tree through a buffer of its own, is clocked no earlier
than the registers that launch the write data, so each bit needs about one HB delay cell. Release 1.0 clocked the
SRAMs earlier by attaching them two to four buffers higher up the tree after it was built, and the tree then failed
the clock-tree check in every try (:doc:`cell_reduction`). The one way not tried was to leave the SRAM clock pins
on the clock net and let the tree builder place them. v16 did that. The ``wd_in`` buffers stayed (1,850), the hold
buffers elsewhere rose by about 1,900, and hold at FF closed at only +0.7 ps in the flow's reading. The change was
dropped, and the ``wd_in`` buffers stay as a known cost of the kit's SRAM views.

Hold buffers removed in the ECO round (f18, kept)
-------------------------------------------------

``flow/eco_hold_recovery.tcl`` is a second edit of the ECO round, after the clock sizing. On the routed and
extracted database it removes each hold buffer whose output's hold slack, less the buffer's own delay, keeps at
least 10 ps at every corner. Buffers on port nets stay, and so do those on paths without a hold check in the
flow's constraints, and of two buffers on one path only the first is taken, because the slack read at the second
still counts the first. The round then routes the touched nets and runs its usual repair::

    eco: 1940 of 5080 hold buffers removed, each leaving at least 10.0 ps of hold slack
    [INFO RCX-0910] Routed: setup slack 18.014, total 0.000, hold slack -15.402, pins at or over limits 0.
    [INFO RSZ-0046] Found 43 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 778 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 18.028, total 0.000, hold slack 8.405, pins at or over limits 0.

So 43 ends came out short of hold by up to 15.4 ps, and the repair put 778 buffers back. Net of that, f18 has 1,162
fewer hold buffers and cells than f17, setup gained 6.7 ps at SS with the delay gone, and hold at FF stays at
+8.4 ps. The scan-input group fell from 1,400 to 775 and the register-data group from 2,146 to 1,797. The
``wd_in`` group fell only from 1,818 to 1,712, since those buffers are needed.

A second pass of the same removal on the edited database (tried on the same layout, not kept) removed 177 more and
ended 45 cells under f18, too little for another layout. After f18 the 723 scan inputs still behind buffers read
mostly 30 to 69 ps of hold slack at FF in the session above, so some surplus remains that the flow's own timer does
not release under the 10 ps rule.

On the ECO layout of f18, before its whole sign-off, the project's clock-tree check passed in both modes at both
corners (worst slew 50.8 ps at SS, port registers within 16.0 ps of the mean), all 32 chains shifted, and both
equivalence proofs passed. The whole sign-off is in :doc:`signoff_f18`.

What was not done
-----------------

The ``wd_in`` buffers are not fixed, only recounted. The netlist trace and the timing sessions on f17 and f18 are
not committed scripts. v15 and v16 got no sign-off run.
