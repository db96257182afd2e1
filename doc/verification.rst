Verification
============

The top-level testbench (``tb/kalimba_lod_tb.sv``) drives ``kalimba_lod`` through its ports only and checks every
row beat against the reference model. It was written from the Kalimba-LOD interface document, without reading the
RTL. The stimulus comes from ``tests/cases/``, which ``model/gen_cases.py`` writes: one L1 image shared by all
scenarios, and for each scenario (``cached``, ``miss``, ``random``, ``edges``, ``depths``) a command list of hits,
register writes and quiesce points, with the expected beat of every hit in command order.

How the bench checks
--------------------

Each hit gets a tag of the bench's own before it is sent, and its expected beat gets the same tag. The tag never
changes a result, so the model's beat stays valid, and a beat from a hit dropped by a reset can never pass for a
later one. Every beat taken on the intersection link is looked up by its tag and must match the expected beat in
all 512 bits. A beat for an unknown, already returned or dropped tag fails, and so does a run that ends with a hit
still outstanding. Beats may come back in any order.

Every clk cycle has a fixed shape. Outputs are sampled 20 ps after the rising edge, the bench changes its inputs at
60 ps, and handshakes are judged at the falling edge. The cfg_clk side works the same way. Besides the scoreboard,
these checks run in every cycle of every run once the first reset has acted:

* ``hit_ready``, ``isect_valid``, ``l1_req_valid``, ``l1_rsp_ready`` and ``reg_ack`` are never unknown, and neither
  is a row beat or an L1 request while it is valid.
* No output changes within a cycle, which shows that each one leaves a register (``hit_ready`` does not follow
  ``hit_valid``, for example).
* A row beat or L1 request that is not taken stays, unchanged, until it is.
* The four handshake outputs of the clk domain fall as soon as ``rst_n`` falls and stay low until two clk edges
  after its release. ``reg_ack`` falls as soon as ``cfg_rst_n`` falls.
* ``reg_ack`` never rises without a request or while ``rst_n`` is low, never falls while ``reg_req`` is still high,
  and ``reg_rdata`` holds while ``reg_ack`` is high.
* ``node_out_valid`` equals ``node_in_valid`` of two cycles before, and ``node_out_data`` its data while valid. Random
  pass-through traffic runs in the background of every run, through both resets.
* The L1 model fails a request for a line that holds no compressed block or an odd line, and an id that is reused
  before both lines of its earlier request have been taken.

The L1 model answers each request with the two lines from the image, the first with ``l1_rsp_last`` low. In its
fixed mode it returns one line a cycle after a set latency, in request order. In its random mode it waits a random
time for each request, interleaves the lines of different ids and sometimes withdraws a line that was not taken,
which the interface allows. As the integration requirement says, it forgets every request when ``rst_n`` falls.

Register writes of a scenario are made with no hit accepted between ``reg_req`` rising and ``reg_ack`` rising, so
the model's order is exact. Each scenario starts by setting ``LOD_BIAS`` and ``BLOCK_BASE`` and invalidating, so it
gives the same beats after a reset or after other traffic, and the bench replays scenarios from their start after
every reset.

Runs
----

Each run is one set of plusargs. ``+period_ns`` sets the clk period (0.709 ns by default). cfg_clk runs at
2.857 ns with a phase that is unrelated to clk.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - Reads the ``ID`` register and measures the pass-through with isolated beats. Plays the cached scenario's
       warm-up, sends 24 of its cached hits one at a time for the latency, then the rest back to back with
       ``isect_ready`` high. Then plays the miss scenario with L1 returning one line a cycle after 40 cycles.
       Prints the figures below.
   * - ``+test=stalls +seed=N`` (N = 1, 2, 3)
     - The random scenario with ``isect_ready`` and ``l1_req_ready`` switching among random, bursty (lows of up to
       300 cycles) and steady patterns, random gaps on the hit link, junk on idle inputs and the random L1 mode.
       Then the miss scenario with both readies toggling every cycle, then bursty and random.
   * - ``+test=resets``
     - ``rst_n`` alone in mid traffic with misses in flight, at the minimum length, with hits offered throughout and
       a register read starting at the release. ``cfg_rst_n`` alone, ten times, while register accesses and hits go
       on. Both resets together. Then ``rst_n`` in each of the first 45 clk cycles of a ``LOD_BIAS`` write, which
       covers the whole four-phase transfer, ``cfg_rst_n`` in each of them, and both in every third, each followed
       by an access in the first cfg_clk cycle after the release. Then both resets with ``test_mode`` high, where
       the synchronizers are bypassed. Ends with the whole random scenario.
   * - ``+test=regs``
     - Reset values, writable bits, read-only and unmapped addresses. Then the random and depths scenarios with
       their register writes made in turn plainly, in a 150-cycle freeze with rows inside, during a 300-cycle hold
       of ``l1_req_ready`` (a front-end hold), and overlapped by repeats of the last hit. Then an invalidation in a
       freeze with hits inside the pipeline, an invalidation with fills in flight, and settings read back under
       traffic.
   * - ``+test=freeze``
     - ``isect_ready`` dropped for 1, 2, 3, 9 and 40 cycles, starting 0 to 22 cycles after the first hit of a
       burst of twelve cached hits. Then the miss scenario one hit at a time, each with a freeze of 1, 2 or 5
       cycles that starts 0 to 99 cycles after its acceptance, so that freezes fall in every cycle of the L1
       return, the staging reads and the decode. Then the miss scenario with lows of up to 400 cycles, and with
       ``l1_req_ready`` held low for 250 cycles at a time.
   * - ``+test=passthrough``
     - A single beat, alternate beats, a walking one and a walking zero over all 512 bits, all-zero and all-one
       beats, then random traffic across ``rst_n``, ``cfg_rst_n`` and both, with hits in flight.
   * - ``+test=edges``, ``+test=depths``
     - The directed scenarios, once with every ready high and once with random stalls.

Figures
-------

The workload prints these lines, which sign-off reads. The bounds are the specification's.

.. list-table::
   :header-rows: 1

   * - Line
     - How it is measured
   * - ``FIGURE lanes``
     - Bits 7:0 of the ``ID`` register.
   * - ``FIGURE node_latency_cycles``
     - Cycles from a pass-through beat at the input to the same beat at the output, largest of four isolated beats.
   * - ``FIGURE hit_latency_cycles``
     - Largest number of clk edges from the edge that accepts a cached hit to the edge that takes its beat, over
       24 hits sent one at a time into an idle block.
   * - ``FIGURE cached_hits_per_cycle``
     - Hits accepted in the 2,000 cycles that start with the first accepted hit of the back-to-back cached stream,
       divided by 2,000.
   * - ``FIGURE miss_vertices_per_cycle``
     - 561 microvertices for each depth-5 lattice finished, counted at the first beat of each subtriangle, between
       the 20% and the 80% points of the miss scenario's lattices, divided by the cycles between them.
   * - ``FIGURE workload_start_ns``, ``FIGURE workload_end_ns``
     - Start of the back-to-back cached stream and end of the miss scenario, the window of steady traffic for power.

Running it
----------

``tb/run_bench.sh`` builds the bench with Verilator into ``build/bench/`` and runs every run, or those whose name
contains its argument, and prints PASS or FAIL and the time of each. It starts the design from random register
values, as the netlist runs do. The run logs stay in ``build/bench/``. A wrong beat is reported with the scenario,
the command and hit number, the decoded header of the expected and the seen beat, both beats in hex and the
displacements that differ, so the case can be replayed in the model (``model/gen_cases.py --trace`` writes a
readable trace of every scenario). The bench also runs in the four-state simulator with the same file list and
``--timescale 1ns/1ps``.

The kit has a Verilog model of the RVT clock gate only, so the script writes a model of the LVT one
(``ICGx1_ASAP7_75t_L``) from its Liberty function into the build folder when no file of the list defines it.

What has been run
-----------------

On the RTL, every run passes in Verilator (about 13 s for all ten) and in the four-state simulator, there both from
unknown values and from random ones. Sign-off's coverage and mutant checks pass on these runs. The mutants that
survive are an edge-table lookup of index ``0xFFFFF``, a comparison of +0 with -0 in the footprint unit, two
scheduling choices in the decoder and the victim order of the tags, whose effects are only timing. The first two
need cases that the generator does not make yet. The netlist runs have not been made, since no netlist exists yet.

Known gaps
----------

* The window in which a write may or may not reach a hit is checked only with hits whose result is the same
  either way: repeats of the last hit, whose depth is already clamped at 0 or 5 on the side of the new bias. Hits
  whose result would differ are never sent inside the window, so an RTL that applied a write to a hit accepted
  before ``reg_req`` would pass there. Hits accepted before ``reg_req`` and held by a freeze are checked exactly.
* The interface document does not say what a ``rst_n`` does to a write that was already acknowledged while
  ``reg_req`` is still high. The bench accepts the written value or the reset value there, and fails on anything
  else.
* Scan chains and ``scan_en`` are held at zero, and ``test_mode`` is raised only for the reset bypass. Scan is
  covered by its own shift simulation.
* The bench reads ``LANES`` only through the ``ID`` register, and checks that it lies between 6 and 20.
