Freeze in the next cycle (f10)
==============================

The requirements ask that the intersection unit's ready, registered at the east port, freeze every pipeline
register and SRAM enable in the next cycle. Up to f9 the freeze register was set from registered state only, the
skid's count and the beat about to enter, so that ``isect_ready`` never had to reach the freeze copies across
the die within its own cycle. The pipeline then held from one edge later than asked, and a second skid entry took
the extra beat. That stood in ``signoff/pending`` as a miss.

Run f10 sets the freeze register and its eight copies from the skid's next state (the skid holds a beat), as the
plan first had it. ``isect_ready`` now reaches every copy in the cycle in which it is sampled, which is the block's
reach path: 285 ps outside, and the rest of the period for the count and the wire to the furthest copy. The
second skid entry is left spare. The RTL change is one line of ``kl_packer`` (commit fc59b79); the run is a full
flow from synthesis at 5 threads, with the placement repair of f9 and the ECO round's clock edits of commit
4040eea.

Function
--------

Every bench run passed with the same figures as before (1.000 cached hits a cycle, 26.71 microvertices a cycle,
17 cycles of hit latency, 2 of pass-through), and the sign-off's function checks passed: design, bench, coverage
and mutants, with the same two survivors (``kl_edge_agree.sv:131``, ``kl_tags.sv:209``). The bench sees the freeze
only through the ports, so it cannot tell the new edge from the old; that gap is listed in the verification plan.

The reach path
--------------

OpenSTA on the ECO layout's netlist and parasitics at SS, in func mode with the tree's arrivals, reads the paths
from ``isect_ready`` to the freeze registers as::

    u_packer.g_freeze[1].copy$_DFF_P_/D    arrival 887.5   required 949.7    62.20 (MET)
    u_packer.g_freeze[4].copy$_DFF_P_/D    arrival 887.9   required 955.1    67.28 (MET)
    u_packer.g_freeze[0].copy$_DFF_P_/D    arrival 895.5   required 964.1    68.59 (MET)
    u_packer.pipe_freeze$_DFF_P_/D         arrival 813.2   required 929.3   116.10 (MET)

The worst runs through eight cells after the port's input buffer, 255 ps from the pin to the copy. This reading
is outside the sign-off command; the command's slack check covers the same paths.

Layout
------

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
     - +4.1
     - 0
     - +21.3 / +10.0
     - 139,570
     - 21,616, 66.5%
   * - routed, repaired, filled
     - 0.0
     - 0
     - +30.6 / +11.1
     - 146,583
     - 22,173, 67.5%
   * - ECO round
     - +10.3
     - 0
     - +30.6 / +11.1
     - 147,168
     - 22,215, 67.5%

Global routing started with 117,406 tracks over on 35,627 gcell edges and ended with none short, and detailed
routing ended with no violation.

The tree of f10 needed more of the ECO round than f9's. Before the round, 85.1 ps at SS was the worst clock pin.
Sizing alone left two nets over: ``clknet_0__030451_``, whose BUFx24 drives two buffers 95 um to either side, and
``clknet_0__032449_``, whose BUFx24 sits on the output of an ICGx1. A copy of that BUFx24 took the gate's own
net to 140 ps, and the layout timer read clock nets up to 6 ps under the project's clock-tree check. The
round now undoes any step that takes a gate's net over the aim, puts a repeater halfway to far sinks where a
copy cannot be driven, puts repeaters on long nets of two or three sinks, and sizes towards 50 ps. With those,
the project's clock-tree check passed at both corners in both modes: worst 57.8 ps at SS (``clkbuf_4_12__f_clk/A``),
insertion 320 to 368 ps at the port registers, all within 26.3 ps of their mean.
