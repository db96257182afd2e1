Verification
============

The top-level testbench (``tb/kalimba_lod_tb.sv``) drives ``kalimba_lod`` through its ports only and checks every
row beat against the reference model. It was written from the Kalimba-LOD interface document, without reading the
RTL. The stimulus comes from ``tests/cases/``, which ``model/gen_cases.py`` writes: one L1 image shared by all
scenarios, and for each scenario (``cached``, ``miss``, ``random``, ``edges``, ``depths``) a command list of hits,
register writes and quiesce points, with the expected beat of every hit in command order. The directed cases
(``bench_rows``, ``bench_bias``, ``bench_cases`` and ``bench_protocol``, with an L1 image of their own at block
bases that the model's scenarios never use) come from ``tests/gen_bench_cases.py``. It takes the lattice decode
from the model but chooses each row itself, from the row rule of the interface document, so the row choice is
checked independently of the model.

How the bench checks
--------------------

Each hit gets a tag of the bench's own before it is sent, and its expected beat gets the same tag. The tag never
changes a result, so the model's beat stays valid, and a beat from a hit dropped by a reset can never pass for a
later one. Every beat taken on the intersection link is looked up by its tag and must match the expected beat in
all 512 bits. A beat for an unknown, already returned or dropped tag fails, and so does a run that ends with a hit
still outstanding. Beats may come back in any order. For the directed cases the bench also computes the row from
the hit's u, v and depth and compares it with the beat and with the case file.

Every clk cycle has a fixed shape. Outputs are sampled 20 ps after the rising edge, the bench changes its inputs at
60 ps, and handshakes are judged at the falling edge. The cfg_clk side works the same way. Besides the scoreboard,
these checks run in every cycle of every run once the first reset has acted:

* ``hit_ready``, ``isect_valid``, ``l1_req_valid``, ``l1_rsp_ready`` and ``reg_ack`` are never unknown, and neither
  is a row beat or an L1 request while it is valid.
* No output changes within a cycle, which shows that each one leaves a register (``hit_ready`` does not follow
  ``hit_valid``, for example). Every change of a ``clk``-domain output (the four handshake outputs, the row beat,
  the L1 request and ``node_out_valid``) must also fall on a rising edge of ``clk``, and every change of
  ``reg_ack`` on a rising edge of ``cfg_clk``, also when a reset falls between two edges. Only ``test_mode`` is
  exempt.
* A row beat or L1 request that is not taken stays, unchanged, until it is.
* After ``rst_n`` falls, hits, rows and L1 transfers are judged as usual up to the third ``clk`` edge, the latest
  at which the domain enters reset. The hits accepted by then that have not returned are dropped there, and a row
  for one of them later fails. From that edge until two edges after the release the four handshake outputs must
  be low. ``reg_ack`` must be low from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls. With ``test_mode``
  high both act at once.
* ``reg_ack`` never rises without a request, never rises after ``rst_n`` falls and before its release (in test
  mode too), never falls while ``reg_req`` is still high, and ``reg_rdata`` holds while ``reg_ack`` is high.
* Every ``rst_n`` pulse is at least 16 ``clk`` periods long and every ``cfg_rst_n`` pulse at least 8 ``cfg_clk``
  periods, the specified minimums, and shorter than one more period where the bench means the minimum. A shorter
  pulse is a bench error and fails the run.
* ``node_out_valid`` equals ``node_in_valid`` of two cycles before, and ``node_out_data`` its data while valid. Random
  pass-through traffic runs in the background of every run, through both resets.
* The L1 model fails a request for a line that holds no compressed block or an odd line, and an id that is reused
  before both lines of its earlier request have been taken.

The L1 model answers each request with the two lines from the image as they were when it took the request, the
first with ``l1_rsp_last`` low. In its fixed mode it returns one line a cycle after a set latency, in request
order. In its random mode it waits a random time for each request, interleaves the lines of different ids and
sometimes withdraws a line that was not taken, which the interface allows. A test can hold every return, release
the ids in an order of its choice, and change a block's content in memory. As the integration requirement says,
it forgets every request when ``rst_n`` falls, and it does not answer one taken while ``rst_n`` is low.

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
     - The first 700 commands of the random scenario with ``isect_ready`` and ``l1_req_ready`` switching among
       random, bursty (lows of up to 300 cycles) and steady patterns, random gaps on the hit link, junk on idle
       inputs and the random L1 mode. Then the first 100 commands of the miss scenario with both readies toggling
       every cycle, then bursty and random.
   * - ``+test=resets``
     - ``rst_n`` alone in mid traffic with misses in flight, at the minimum length, with hits offered throughout and
       a register read starting at the release. ``cfg_rst_n`` alone, ten times, while register accesses and hits go
       on. Eight ``rst_n`` pulses of 16 to 24 cycles that fall and rise at random points between ``clk`` edges,
       each while hits and rows are moving (with and without stalls), followed at once by the scenario's register
       writes, and one more in a back-to-back cached stream. The run fails unless some hit and some row are
       transferred between a fall and the reset's entry.
       Both resets together. Then ``rst_n`` in each of the first 45 clk cycles of a ``LOD_BIAS`` write, which
       covers the whole four-phase transfer, and in every third cycle from 8 to 44 of a write whose requester
       holds ``reg_req`` for 12 cfg_clk cycles after ``reg_ack`` rises, past the release. A write acknowledged
       before ``rst_n`` fell must read back 0, one not yet acknowledged must read back its value, and ``reg_ack``
       must stay high while ``reg_req`` is held. An acknowledge that rises after the fall and before the release
       fails. The run fails unless both kinds occur, the first also with ``reg_req`` held. Then 47 more writes,
       each started at one phase of ``clk`` against ``cfg_clk`` so that its undisturbed acknowledge comes back at a
       known time, with ``rst_n`` falling in steps of a third of a ``clk`` cycle from three ``cfg_clk`` and three
       ``clk`` periods before that acknowledge to just after it. These falls meet the access while the ``clk``
       side performs it and while its acknowledge crosses back. Each such write must be acknowledged exactly
       once, after the release, and read back its value, and the next access must work. The run fails unless at
       least eight falls land within three ``cfg_clk`` periods before the acknowledge. Then ``cfg_rst_n`` in each of the first 45 cycles, and both in every fourth, each followed
       by an access in the first cfg_clk cycle after the release. Then, with ``test_mode`` high, where the
       synchronizers are bypassed, ``rst_n`` in each of cycles 4 to 25 of a ``LOD_BIAS`` write, while its
       acknowledge is on its way back, and both resets.
       Ends with the first 200 commands of the random scenario.
   * - ``+test=regs``
     - Reset values, writable bits, read-only and unmapped addresses. Then the random and depths scenarios with
       their register writes made in turn plainly, in a 150-cycle freeze with rows inside, during a 300-cycle hold
       of ``l1_req_ready`` (a front-end hold), and overlapped by repeats of the last hit. Then an invalidation in a
       freeze with hits inside the pipeline, an invalidation with fills in flight, and settings read back under
       traffic.
   * - ``+test=freeze``
     - ``isect_ready`` dropped for 1, 2, 3, 9 and 40 cycles, starting 0 to 22 cycles after the first hit of a
       burst of twelve cached hits. Then 100 hits of the miss scenario one at a time, each with a freeze of 1, 2 or 5
       cycles that starts 0 to 99 cycles after its acceptance, so that freezes fall in every cycle of the L1
       return, the staging reads and the decode. Then the miss scenario with lows of up to 400 cycles, and with
       ``l1_req_ready`` held low for 250 cycles at a time.
   * - ``+test=passthrough``
     - A single beat, alternate beats, a walking one and a walking zero over all 512 bits, all-zero and all-one
       beats, then random traffic across ``rst_n``, ``cfg_rst_n`` and both, with hits in flight.
   * - ``+test=edges``, ``+test=depths``
     - The directed scenarios, once with every ready high and once with random stalls.
   * - ``+test=directed``
     - The row, residual bias and mutant cases, an invalidation during a fill (twice) and ``cfg_rst_n`` against a
       pending invalidation, then the three case files again with random stalls (see below).
   * - ``+test=protocol``
     - The thirteen counterexamples of the protocol models, as directed sequences (see below).

Directed tests
--------------

Each test below has its hits in a ``bench_*`` case file, and every row is checked against its expected beat.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Run
     - What is sent and checked
   * - Row choice
     - ``directed``
     - The interface document's example at depth 1: u = 0.1, v = 0.33 must return row 2 and u = 0.33, v = 0.33
       row 1. At depth 5, in every strip, an upright and an inverted microtriangle, fu + fv exactly 2^16 (upright)
       and 2^16 + 32 (inverted), and both ends of each fraction. Corners, edges and random points at every depth.
   * - Residual bias
     - ``directed``
     - A block with prediction 100, residual 3, shift 2 and bias 1 on level 1, so vertex (2, 1) is 116, and every
       row of it at depths 1 to 5. A block with shift 7 and negative biases on every level (-128, -3, -77, -1, -2),
       every row at depths 1 to 5, and the same rows with decimated edges, where the bias goes with the residual.
   * - Index ``0xFFFFF``
     - ``directed``
     - Two hits on subtriangle ``0xFFFFF``, then depth-5 hits with every neighbor ``0xFFFFF``, whose rows differ
       from those with the edges at level 0.
   * - Signed zeros
     - ``directed``
     - Edge length +0 against a width of -0 and the reverse, both -0, and -0 widths against 1.0 and against the
       smallest normal length, whose scaled copies flush to +0.
   * - Invalidation during a fill
     - ``directed``
     - L1 holds its returns. One hit on T misses and waits. ``INVALIDATE`` is written and must be acknowledged while
       the fill is held. The block of T then changes in memory, and two more hits on T must send a request of their
       own. L1 returns the new fill first and then the old one, and in a second pass the other way round. The
       waiting hit gets exactly its one row, from the old block, the later hits get the new block, and L1 fails an id
       that is reused while outstanding.
   * - ``cfg_rst_n`` against a pending invalidation
     - ``directed``
     - Hit X enters the edge table. Two rows held at the output freeze the pipeline, ``INVALIDATE`` is started and
       has reached ``clk`` (16 cycles), and ``cfg_rst_n`` alone is pulsed for 8 ``cfg_clk`` cycles. The access must
       not have been acknowledged. ``LOD_BIAS`` = 2 is then written while still frozen, and the freeze is released.
       The write must be acknowledged, ``LOD_BIAS`` must read 2, and a hit of natural depth 2 whose neighbor 0 is X
       must return depth 4 with every edge at 4, which shows both the bias and the invalidation.
   * - Protocol 1 to 13
     - ``protocol``
     - The sequences of the miss and replay protocol document, in its order, with these choices. Freezes are made
       with rows of a cached lattice held at the output, since a low ``isect_ready`` alone freezes nothing. In test 3
       the miss is sent ahead of those rows, so that its request is on the pins when the freeze starts, and it must
       reach L1 exactly once. In test 8 a hit on a subtriangle X goes just ahead of the pair, and the probe on row
       31, whose neighbors 0 and 2 are 9 and X, follows 30, 31 and 32 other subtriangles, with a one-cycle freeze
       in none or in the third or sixth cycle after the pair. A second entry for 9 would push X out one subtriangle
       early. In test 11 the hits are at depth 2, L1 answers after 4 cycles, and the gaps run from 0 to the
       measured miss latency plus four. In test 13 a freeze of two cycles starts at every other cycle of the cached
       hit's path, 0 to 17 cycles after its acceptance. Tests 6, 7, 10 and 13 hold the L1 returns for 150 to 500
       cycles.
   * - Every slot in use
     - ``protocol``
     - After an invalidation, 32 lattices of depth 0 are fetched and then hit again. The second pass must send no
       L1 request, since the cache holds 32 slots (Cache section of the plan).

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

Counts
------

The stalls and pass-through runs end with the counts below, for the run record. They are counted at the ports,
apart from the scoreboard's tag states. Every run fails unless as many rows were received as expected, with none
lost or duplicated, and unless every pass-through beat took exactly two cycles, with none lost or repeated.

.. list-table::
   :header-rows: 1

   * - Line
     - How it is counted
   * - ``STALLS rows_expected N rows_received N rows_lost N rows_duplicated N``
     - Rows expected are the accepted hits, less those dropped by ``rst_n``. Rows received are the beats taken on
       the intersection link. A row is lost when no beat with its tag was taken, and a beat is duplicated when a
       beat with its tag was already taken.
   * - ``STALLS cycles N isect_ready_low N (P%) l1_req_ready_low N (P%)``
     - ``clk`` cycles from the stalls run's first command to its last row, and how many of them had each ready low.
   * - ``PASSTHROUGH beats N latency_min N latency_max N``
     - Each beat at ``node_out`` is matched with the oldest waiting ``node_in`` beat of the same data, and its
       latency is the number of cycles between them. Input beats that it passes over, or that have not come out
       within 16 cycles, are lost. An output beat that matches none but repeats the one before is repeated.

Running it
----------

``tb/run_bench.sh`` builds the bench with Verilator into ``build/bench/`` and runs every run, or those whose name
contains its argument, and prints PASS or FAIL and the time of each. ``BENCH_BUILD`` names another build folder and
``BENCH_RTL`` a folder with a copy of the RTL to build instead of ``rtl/``. It starts the design from random
register values, as the netlist runs do. The run logs stay in ``build/bench/``. A wrong beat is reported with the
scenario, the command and hit number, the decoded header of the expected and the seen beat, both beats in hex and
the displacements that differ, so the case can be replayed in the model (``model/gen_cases.py --trace`` writes a
readable trace of every scenario). The bench also runs in the four-state simulator with the same file list and
``--timescale 1ns/1ps``.

The kit has a Verilog model of the RVT clock gate only, so the script writes a model of the LVT one
(``ICGx1_ASAP7_75t_L``) from its Liberty function into the build folder when no file of the list defines it.

What has been run
-----------------

The runs were last made on the RTL of the working tree, with the row choice of the base microtriangle, ``rst_n`` and
``cfg_rst_n`` synchronized on assertion and the token invalidation in place. Every run passes in Verilator, in
``tb/run_bench.sh`` and in sign-off's bench check. The twelve runs simulate about 192,400 ``clk`` cycles. In
``tb/run_bench.sh`` they took 17.9 s of simulation in all, within the 40 s of sign-off's bench check, the longest
being the resets run (40,300 cycles, 3.7 s), the protocol run (33,700 cycles, 3.2 s) and the registers run (29,500
cycles, 2.7 s). In the resets run 35 writes were acknowledged before the fall (9 of them with ``reg_req`` held past
the release) and 23 were not. Of the 47 falls of the sub-cycle sweep, 37 landed within three ``cfg_clk`` periods
before the undisturbed acknowledge, 9 earlier and 1 after it. The sweep and the strict rule that ``reg_ack`` never
rises between a fall of ``rst_n`` and its release were added last. The whole sign-off of f14 ran the bench before
them, and sign-off's bench, coverage, mutant and gatesim checks then ran again with them on f14's RTL and
netlists and passed (14.1 s of RTL simulation, 98.9% of lines and branches, every mutant caught). The whole
sign-off of layout f14 (``runs/signoff_f14.rst``) ran every run with it, on the RTL and on both netlists, with the
coverage and mutant checks below. The directed and protocol tests were first run on an earlier state of the same
RTL, which already had the new row choice, and passed there too, so none of them is waiting for RTL work.

The count lines were added later and ran on the same RTL. All twelve runs passed in ``tb/run_bench.sh``, in
17.8 s of simulation. Each stalls run received its 767 rows, with none lost or duplicated, and had ``isect_ready``
low in 41% to 53% of its cycles and ``l1_req_ready`` in 47% to 55%. The pass-through run measured 2,234 beats, all
at two cycles. Each count was then shown to fail on a copy of the RTL with one fault. A beat never pushed into the
output stage stopped every stalls run at the progress watchdog with ``rows_lost 1``, and a skid entry read twice
failed them with ``rows_received 768`` and ``rows_duplicated 1``. A third pass-through stage gave ``latency_min 3
latency_max 3``, also with the per-cycle check taken out of a copy of the bench, and a lost and a repeated beat
failed the pass-through run with both counted.

The twelve runs were made again on the register port as repaired for release 1.2, whose internal request drops
one ``cfg_clk`` cycle after ``reg_ack`` rises. All passed in ``tb/run_bench.sh`` in 22.3 s of simulation, with
the same counts in the resets run as above (35 writes acknowledged before the fall, 23 not, and 37 of the 47
sub-cycle falls within three ``cfg_clk`` periods before the acknowledge) and the same workload figures.

Sign-off's coverage check reaches 98.9% of the lines (1,332 of 1,347) and 98.9% of the branches (604 of 611) over
all runs, in the whole sign-off of f14. What stays uncovered is a default case of the cache's word layout, a few
decoder conditions and branches of the adder's underflow and overflow handling.

The mutant check passes: all 30 mutants drawn over all modules and all 20 drawn in control logic are caught.
Five mutants have survived a draw since the new runs were added, and each got a test aimed at it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it does
     - Test added, and the result
   * - ``kl_edge_agree``, bypass of the entry written in the same cycle, ``!= 0xFFFFF`` inverted
     - Synthesis unrolls the search, so the mutant sits in one copy only, for neighbor 0 and table entry 26. A hit
       whose neighbor 0 is the subtriangle that the hit just ahead of it writes into entry 26 misses that entry
     - Protocol test 8 looks up only the subtriangle's own index, in entry 2, so it could not catch it. The edge
       bypass test (protocol run) sends three hits back to back on each of 33 new subtriangles: A enters it at
       depth 3 or 2, B finds it at depth 1 or 0, and P at depth 5 has it as all three neighbors and must read B's
       level from the entry that B rewrites. This takes every entry in turn. 65 hits on ``0xFFFFF`` follow, with a
       depth-5 hit right behind a depth-0 entry of ``0xFFFFF`` at every entry. The generator checks that each lost
       bypass changes P's row 31. Caught.
   * - ``kl_tags``, one slot's claim stuck at 0 in the registered key comparison (``probe_equal``)
     - Again one copy only: slot 24, top byte of the key (subtriangle bits 19:12). The hit right behind a miss
       that claims slot 24 compares that byte with the slot's old key instead of the one being claimed
     - Slot claims (protocol run). Rounds of hits go back to back into an idle block, so the first hit of a pair
       claims the least recently used slot, which runs through all 32 slots. In 32 pairs the second hit has the
       first one's key, which differs from the old key in every byte, and must join the fill with no request of
       its own. In four more parts, one for each byte, the second hit has the old key and the first differs from
       it in that byte alone (byte 0 through an edge level). It must fetch its own block, and its row differs
       from the first hit's. The bench checks every row, the number of L1 requests of each pair (1 or 2), and that
       each pair was accepted at consecutive edges. Caught, by a wrong row and by the request count. The counts
       rely on the plan's cache (32 slots, least recently used victim, no request for a hit on a filling slot).
   * - ``kl_tags``, a slot's filling state stuck, and its free flag stuck at 0
     - One slot is never used, and the cache holds 31 lattices
     - Every slot in use (32 lattices fetched, then found again with no L1 request). Both are caught.
   * - ``kl_regs``, the test-mode clear of the ``rst_n`` synchronizer on ``cfg_clk`` stuck at 1
     - In test mode an acknowledge on its way back still reaches ``reg_ack`` after ``rst_n`` falls
     - ``rst_n`` in cycles 4 to 25 of a write in test mode, where ``reg_ack`` may not rise while ``rst_n`` is low.
       Caught.

Both new tests were also run on a copy of the RTL with the same change made in each of the 32 entries for each
of the four lookups of the bypass, and in each of the 32 slots for each of the four key bytes of the comparison.
The protocol run failed with a wrong row in all 256 cases. The pair-count check of the slot claims failed on a
case file cut short, and the check of consecutive acceptance failed when the bench left random gaps between the
two hits.

On a copy of the RTL whose register port keeps its internal request while ``reg_req`` is held after the
acknowledge, so that an acknowledged write is performed again after the release of ``rst_n``, the resets run
failed in 8 of its held writes (``rst_n 20 cycles into a LOD_BIAS write of 7 (acknowledged before the fall):
reads 00000007, expected 00000000``).

The resets run holds to the interface's rule that ``reg_ack`` rises only after the release of ``rst_n``, and
sweeps falls of ``rst_n`` in sub-cycle steps around the acknowledge of a register write (the run fails if fewer
than 8 of them fall within three ``cfg_clk`` periods before it). It also checks every reset pulse against the
minimum lengths, counted from the fall. On a copy of the RTL whose ``reg_ack`` takes the returning acknowledge
without the ``cfg_clk`` copy of ``rst_n``, the resets run failed with 8 errors (``reg_ack rose at 12486207 ps,
6958 ps after rst_n fell and before its release``, then ``rst_n 9 cycles into a LOD_BIAS write of 3 (not
acknowledged): reads 00000000, expected 00000003``).

The two mutants that survived the earlier runs (an edge-table lookup of ``0xFFFFF`` and the comparison of +0 with
-0) are now covered by the ``bench_cases`` file. The sign-off's gatesim check ran every run, the new protocol tests
included, on the synthesized and the final netlist of f10 and passed. The protocol run, which holds the new tests, also
passes in the four-state simulator (33,693 cycles, 2,407 hits accepted and 2,406 beats checked, as in
Verilator). The other runs were not repeated there.

Known gaps
----------

* The window in which a write may or may not reach a hit is checked only with hits whose result is the same
  either way: repeats of the last hit, whose depth is already clamped at 0 or 5 on the side of the new bias. Hits
  whose result would differ are never sent inside the window, so an RTL that applied a write to a hit accepted
  before ``reg_req`` would pass there. Hits accepted before ``reg_req`` and held by a freeze are checked exactly.
* The bench runs the RTL without delays, so it cannot see a fall of ``rst_n`` reach the register port's
  ``cfg_clk`` registers at different times around one edge. ``make regs-skew`` (in CI) does, on a netlist of
  ``kl_regs`` alone with a delay ahead of each flop's data input: 40 ps more on ``reg_ack`` and ``reg_rdata`` than
  on the internal request, and six seeds of 0 to 60 ps on every input, with ``rst_n`` falling in 5 ps steps
  across 150 ps either side of six edges of a write and of a read. It requires three acknowledges in order, no
  access repeated or lost, and the last read to return the last write. It failed on the register port before
  its repair (the write of 5 acknowledged, performed again after the release and taken for the write of 9) and
  passes on the current RTL. It sweeps only the fall of ``rst_n``, not its release or ``cfg_rst_n``, synthesizes
  without clock gates so that every enable sits on a data input, and cannot see a write repeated with the same
  value.
* Scan chains and ``scan_en`` are held at zero, and ``test_mode`` is raised only for the reset bypass. Scan is
  covered by its own shift simulation.
* The bench reads ``LANES`` only through the ``ID`` register, and checks that it lies between 6 and 20.
* Protocol tests 2 and 9 check rules of the miss and replay protocol document that the interface leaves open. In
  test 2 software never writes ``INVALIDATE`` after the base change, and in test 9 hit Y is accepted between
  ``reg_req`` and ``reg_ack``, where the interface allows either table. The slot test relies on the plan's 32
  slots, which the interface does not state.
* The bench cannot tell whether the domain entered reset at the second or the third edge. It judges transfers as
  accepted up to the third and requires the handshake outputs low only from there.
* The footprint reads its six-entry depth and row choices, and the pre-decoder its three contexts, with indexes
  that have spare codes (``kl_footprint.sv`` lines 246, 320 and 321, ``kl_dec_pre.sv`` lines 231, 232 and 238).
  Simulation gives x past the end and synthesis picks a value, so the equivalence job takes that x as a
  don't-care. This bench cannot see the indexes. The freeze check (Project checks, Freeze and index bounds)
  asserts on the RTL that each index is known and in range wherever its stage is valid, and it held in every
  checked read.
* The bench sees the freeze only through the ports, where the output register and one skid entry hide it, so a
  freeze one edge later would pass every run. The freeze check (Project checks, Freeze and index bounds) looks
  inside instead, register by register on the synthesized netlist, and passes. Its first run found that
  ``u_tags.inv_apply``, the one-cycle report of an applied invalidation, changes in the first cycle of a freeze.
  The design plan now puts such event registers outside the freeze with the register port, and the check counts
  it there.
