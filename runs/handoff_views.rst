Hand-off views against sign-off (f14, f16)
==========================================

A chip team times the macro from its Liberty views, or flat from its netlist, parasitics and constraints. Until
commit d769f35 the only constraints handed over were the project's own, which source the sign-off installation's
helper to find the mean clock arrival, and a chip team does not have it. ``make views`` also wrote only the
functional mode's constraints, and the views' port figures had not been compared with sign-off's. We compared
them first on f14, against its whole sign-off run, and then on f16.

Constraints that stand alone
----------------------------

``make views`` now writes ``kalimba_lod.func.sdc`` and ``kalimba_lod.shift.sdc`` (``flow/views_sdc.tcl``). Each
comes from an openroad session on the final layout with all three corners loaded, the clock trees propagated and the
mode's own constraints sourced. Every SDC command is recorded with its evaluated arguments, objects turned back into
names and whole buses into ``name[*]``, and with the comment above its source line, so that each exception keeps its
reason. A command of an exception without a comment stops the run. The reference registers are picked with every
corner loaded: ``u_node_pipe.g_group[6].data_b[6]`` for ``clk`` and ``u_regs.data_in[0]`` for ``cfg_clk``, on f14
and on f16 alike. Two runs of ``make views`` on the same layout gave byte-identical files.

``make check-handoff-sdc`` reads each of them in a fresh OpenSTA session per mode and corner, with the kit's Liberty,
the handed-over netlist and parasitics. It fails on any message while reading, on a loaded net without parasitics,
on constraints that differ from sign-off's as read apart from the reference registers, on a port in no interface,
and on an interface's worst port slack more than 1 ps from sign-off's. Since sign-off picks its reference at each
corner alone, the check first times both registers and moves sign-off's figure by their difference (1.46 ps in
setup and 1.62 ps in hold at SS on f16). On f14 all six sessions passed with every difference at 0.00 ps, and on f16
the three of the functional mode did. f16's worst port slacks at SS, hand-off against sign-off (ps)::

    interface               setup            hold
    hit link in             47.68 / 46.21    42.00 / 40.38
    pass-through in         65.15 / 63.68    36.94 / 35.32
    intersection ready in   52.17 / 50.71    49.54 / 47.91
    L1 in                   25.85 / 24.39    34.84 / 33.21
    register port in      1248.04 / 1248.04  29.98 / 29.98
    hit link out           161.42 / 162.89  159.21 / 160.84
    intersection link out  157.66 / 159.12  124.31 / 125.93

A copy of f14's netlist with ``hit_valid`` renamed to ``hit_valid_renamed`` made the check fail with 15 faults, among
them::

    FAIL func slow: reading the constraints: Warning 366: kalimba_lod.func.sdc line 28, port 'hit_valid' not found.
    FAIL func slow: parasitics: net hit_valid_renamed has loads but no parasitics
    FAIL func slow: port hit_valid_renamed is in no interface
    check-handoff-sdc: FAIL func slow, 15 faults

The timer reads a clock gate whose test enable is held at 1 as passing no clock, which in the shift mode is every
gate. The check therefore reads a run-time copy of the kit's flip-flop Liberty with that condition taken off the
gate's clock arc, as sign-off does.

Order of the written constraints
--------------------------------

A clean rebuild of release 1.0 failed this check at SS in both modes, with every port slack in agreement, because
its sign-off wrote the two SRAMs' derates in the opposite order to the check's own timing session, and the check
compared the written files line by line. The timer keeps no fixed order for those commands. The check now joins
each command's continued lines and compares the two sides' commands as multisets, reference pins aside as before.
A written file holds each setting once, so order cannot change its meaning there. A second command that differs
from another only in its values would set the same thing again, where the later one wins, so it fails the check.

On layout f16 with its sign-off run (``SIGNOFF_RUN=f16``), all six sessions passed. The clean rebuild's files were
not kept, so we made its order in a copy of f16's sign-off constraints with the two SRAMs' derates swapped. The
check of 1.0 failed on that copy in the functional mode at SS with the five faults of the rebuild, and the new check
passed on it in both modes at SS. A copy of the hand-off constraints with the derates given per SRAM in the other
order passed as well, though the timer wrote its usual order from it. A copy with the SRAMs' setup derate raised
from 1.10 to 1.12 and one with ``isect_ready``'s latest input delay raised from 285 to 295 ps failed in the
functional mode at SS, each naming its lines, and so did a copy of sign-off's constraints with a second ``set_load``
on ``hit_ready``::

    FAIL func slow: only in the hand-off constraints, line 7532: 'set_timing_derate -cell_check -late 1.120000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]'
    FAIL func slow: only in the sign-off constraints, line 7532: 'set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]'
    check-handoff-sdc: FAIL func slow, 5 faults

    FAIL func slow: only in the hand-off constraints, line 531: 'set_input_delay 0.295000 -clock [get_clocks {clk}] -max -add_delay -reference_pin PIN [get_ports {isect_ready}]'
    FAIL func slow: only in the sign-off constraints, line 531: 'set_input_delay 0.285000 -clock [get_clocks {clk}] -max -add_delay -reference_pin PIN [get_ports {isect_ready}]'
    FAIL func slow: intersection ready in setup: hand-off 42.17 ps (isect_ready), sign-off 50.71 ps (isect_ready) moved by 1.46 ps
    check-handoff-sdc: FAIL func slow, 4 faults

    FAIL func slow: sign-off constraints set one thing twice, at lines 5026 and 5027: 'set_load -pin_load 5.000000 [get_ports {hit_ready}]'

Faults of the Liberty views
---------------------------

``scripts/port_timing_table.py`` reads each corner's view and sets the block's share of each budget beside the
slack that sign-off measured (the port timing page of the integration notes). On f14, 57 of its rows were more
than 3 ps from sign-off at first. Two faults of the views caused them:

* The views took the router's own extraction, which read port slack up to about 20 ps from sign-off's. They now
  read the parasitics that openroad extracts from the layout's DEF, which equal sign-off's SS file apart from its
  date line (``flow/views_spef.tcl``).
* The model writer counts the derates in setup and hold checks but leaves them out of clock-to-output arcs and clock
  tree delays. ``hit_ready``'s latest clock-to-output read 25 ps under flat timing at SS. ``flow/views.tcl`` now
  scales those tables by the constraints' derates (1.05 late, 0.95 early), and it then read 545.8 ps against 545.0
  flat.

.. list-table::
   :header-rows: 1

   * - Row at SS, f14
     - Before
     - After
     - Sign-off
   * - hit link out, setup
     - 188.2
     - 160.6
     - 162.9
   * - pass-through out, hold
     - 134.3
     - 112.8
     - 114.1
   * - scan out, setup
     - 83.9
     - 61.2
     - 63.5

What is left
------------

Three kinds of input still differ from sign-off by more than 3 ps on f16: the scan inputs (up to 10.2 ps, hold),
the pass-through inputs (6.0 ps, hold) and the L1 inputs (3.7 ps, setup). Their pins reach the input buffers over
up to 14.9, 16.5 and 5.8 fF of wire inside the block. A view that ends at the pin gives that wire as a capacitance,
while flat timing shares its resistance with the driver outside. With an ideal input at the pin instead of the
driver, the view and flat timing agreed within 1.1 ps on the worst scan input (``scan_in[16]``, f14), so the views
hold what they can. The page names these rows and their gaps, and the release notes list them as a known limit.
Input buffers placed at their pins would remove the gap, at the cost of another layout. On f14 only the scan inputs
were over 3 ps. On f16 the ECO round padded 981 ends that met hold narrowly, against 182 on f14, and the
pass-through and L1 rows moved. We did not trace which of those buffers moved them.
