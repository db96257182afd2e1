Random stalls and pass-through latency on the netlist
=====================================================

The requirements ask for two results from simulation: a netlist simulation under random stalls that loses and
duplicates no row, and the pass-through's two-cycle latency. Both come from the sign-off's own runs of the
testbench on layout f16, the layout of release 1.0. Sign-off runs every testbench run on the RTL, on the
synthesized netlist and on the final netlist of the layout, and each netlist run four times: from three random
start states (``seed1`` to ``seed3``) and from all ones. The figures below were read from the logs of the final
netlist (``gatesim/final/run.test=*.log`` in the sign-off's output folder).

Each stalls run sends hits with ``isect_ready`` and ``l1_req_ready`` dropped at random, counts every beat taken at
the intersection port by its hit tag, and fails on a lost or a duplicated row. The cycle counts cover the run's
traffic, from its first hit to its last row.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows expected
     - Rows received
     - Lost
     - Duplicated
     - Cycles
     - ``isect_ready`` low
     - ``l1_req_ready`` low
   * - stalls, seed 1
     - 767
     - 767
     - 0
     - 0
     - 12,913
     - 6,170 (47.8%)
     - 7,038 (54.5%)
   * - stalls, seed 2
     - 767
     - 767
     - 0
     - 0
     - 13,506
     - 7,117 (52.7%)
     - 6,303 (46.7%)
   * - stalls, seed 3
     - 767
     - 767
     - 0
     - 0
     - 12,233
     - 5,003 (40.9%)
     - 6,354 (51.9%)

The four start states gave the same lines for each seed, and every run ended with ``BENCH PASS``. The same row counts
came from the synthesized netlist, and the same lines from the RTL.

The pass-through run sends beats on ``node_in`` in bursts and single cycles, and matches each beat on
``node_out`` to its input by data. Over every beat the latency was exactly two cycles:

.. list-table::
   :header-rows: 1

   * - Design
     - Beats
     - Least latency
     - Largest latency
   * - RTL
     - 2,234
     - 2
     - 2
   * - final netlist of f16, four start states
     - 2,234
     - 2
     - 2

Both runs fail on a lost, repeated or late row or beat. Four faults planted in a copy of the RTL (a dropped row, a
repeated row, a third pass-through stage and a lost pass-through beat) each made the matching count fail.
