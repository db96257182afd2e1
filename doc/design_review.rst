Design review
=============

The plan was reviewed before design work by three reviewers who had no part in it and were given only the
requirements and the plan. Each worked concrete cases through it, one looking at ordinary operation, one at limits
and mode changes, and one at budgets. The table keeps every fault they could show, with the fix now in the plan
(:doc:`plan`) and what covers it. A case found by two reviewers is one row. DR-12 to DR-16 came from a second
reading of the plan against the requirements, after the RTL existed, and DR-17 to DR-20 from the review of the
plan of release 1.1 (:doc:`../runs/plan_1_1`).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back cached hits H1 and H2, freeze rising in the cycle in which H2's bank read returns. The read
       capture still holds H1's words, because the frozen row-bus stage has not taken them, and H2 overwrites them.
     - high
     - Two-entry read capture per bank outside the freeze. The second entry takes a read that returns in a frozen
       cycle and drains first. Bank enables are off while frozen.
     - bench ``freeze`` (ready dropped in every phase), ``stalls`` scoreboard
   * - DR-2
     - Rows P then Q with ``isect_ready`` high then low. An output register that sees ready one cycle late loads Q
       over an untaken P or sends P twice.
     - high
     - ``isect_ready`` drives the output register and the skid directly. The freeze register is set from the
       skid's next state, so the pipeline holds in the cycle after the output register keeps a beat.
     - bench ``stalls`` and ``freeze``
   * - DR-3
     - A request is on the L1 pins when the freeze starts and ``l1_req_ready`` stays high for ten frozen edges. The
       frozen valid register repeats the request ten times.
     - medium
     - Every handshake register at a port is outside the freeze.
     - bench L1 model fails on a reused id, ``freeze`` with ``l1_req_ready`` low and high
   * - DR-4
     - A miss sends id 0, ``rst_n`` pulses before L1 answers, a new miss reuses id 0 and receives the old block.
     - medium
     - The L1 side of the link is reset with ``rst_n``, stated as an integration requirement. The bench's L1 model
       drops outstanding requests at ``rst_n``.
     - bench ``resets``
   * - DR-5
     - A single pass-through beat repeats forever because its gated valid flop holds 1. A reset cannot reach the
       gated valid flops, which stay unknown.
     - medium
     - Valid flops load every cycle, ungated and without reset. Only data flops are gated. The pass-through ignores
       ``rst_n``.
     - bench ``passthrough`` and ``resets``, four-state check
   * - DR-6
     - The first scheduler (three contexts, oldest first, every level in the lanes) finishes 51 to 52
       microvertices a cycle at 16 lanes against the 64 required.
     - high
     - Four contexts, lowest level first then oldest, and a pre-decoder with its own vertex units for levels 1 to 3.
     - scheduler cycle model, bench ``workload`` figure ``miss_vertices_per_cycle``
   * - DR-7
     - Reading residuals from the single-port staging store while vertices issue needs at least nine reads and two
       writes in a lattice's share of cycles.
     - medium
     - Each context reads its block once into its own residual buffer.
     - bench ``workload`` miss phase with L1 at one line a cycle
   * - DR-8
     - A run of cached hits on one row reads the same banks every cycle, and fill writes to those banks wait for as
       long as the run lasts.
     - medium
     - A write that has lost its bank for two cycles takes it, at the cost of one read-path bubble.
     - bench ``random`` and ``stalls`` (fills during cached traffic)
   * - DR-9
     - A staging read returns in a frozen cycle while the context's residual buffer is gated. The context captures
       an unknown block.
     - high
     - Every SRAM read port, staging included, returns into a two-entry capture outside the freeze.
     - bench ``stalls`` over the miss traffic, ``freeze`` during misses
   * - DR-10
     - A hit held by a long freeze adds a bias written after it was accepted. An invalidation during a freeze meets
       gated tags and is lost while ``reg_ack`` completes.
     - medium
     - The port stage copies the settings into the hit. An invalidation travels the pipeline as a token between two
       hits and is acknowledged only once it has cleared the tags.
     - bench ``regs``
   * - DR-11
     - The middle channel of the first floorplan cannot hold the decoder's context registers.
     - medium
     - Band heights follow from the units' areas, and the residual buffers sit in the staging row's pin channels.
     - floorplan check, placement utilization map
   * - DR-12
     - Depth 1, hits at (u, v) = (0.1, 0.33) and (0.33, 0.33). The first lies in an upright corner microtriangle
       with its base on row 2, the second in the inverted centre one with its base on row 1. A row chosen from v
       and the depth returns row 2 for both.
     - high
     - The row comes from u, v and the depth. When the fractional parts of u and v scaled by 2^d add up to more
       than one, the microtriangle is inverted and its base is the strip's upper row.
     - bench ``directed`` (P and Q, upright and inverted pairs at depth 5, the boundary), model tests, every case
   * - DR-13
     - Slot 5 fills for subtriangle T with one hit waiting, and software invalidates. If the slot stays filling it
       later turns valid with old data. If it turns invalid it can be reallocated while the old fill still runs.
     - high
     - A filling slot is marked to drop at invalidation, matches no new hit, is never a victim while filling or
       locked, and turns invalid once its fill has served the waiting hits. Its L1 id is not reused before that.
     - bench ``directed`` (invalidation during a held fill, block changed after the acknowledge)
   * - DR-14
     - ``rst_n`` falls between two ``clk`` edges and clears ``hit_ready`` at once, while traversal keeps running.
       Some of its flops see ready high and others low.
     - high
     - Reset is synchronized on assertion as well as release, so handshake outputs change only at a ``clk`` edge,
       together with the logic behind them.
     - bench ``resets`` (``rst_n`` edges at random points within a cycle, outputs checked between edges)
   * - DR-15
     - Each level carries a residual bias, but the vertex formula of the plan used only ``residual << shift``.
       Prediction 100, residual 3, shift 2 and bias 1 give 112, 116 or 113 depending on where the bias is added.
     - medium
     - The specification states ``((p0 + p1 + 1) >> 1) + ((residual + bias) << shift)`` modulo 2^11, residual
       unsigned and bias sign-extended from 8 bits. The lanes, the pre-decoder and the model follow it.
     - decoder unit tests (116, and negative biases at shift 7), bench ``directed``
   * - DR-16
     - A freeze holds an invalidation on the ``clk`` side. ``cfg_rst_n`` alone pulses, and the host writes a new
       bias. When the freeze ends, the invalidation's acknowledge is taken for the bias write, which never
       happened.
     - medium
     - The ``clk`` side keeps a pending invalidation but forgets its acknowledge once the synchronized request
       falls, and performs the next request as a new access after the invalidation.
     - bench ``directed`` (``cfg_rst_n`` during a held invalidation)
   * - DR-17
     - A spare group holds a flip-flop with its clock and data tied. Present at the scan stitch, it stops the flow,
       since it is clocked by neither ``clk`` nor ``cfg_clk``. Added after the stitch, it is a register on no chain
       and with no clock, which the floorplan and scan check, the sign-off's ``constrained`` check and the
       equivalence check all reject.
     - high
     - Spare groups hold no flip-flops, only combinational gates with their inputs on tie cells.
     - floorplan and scan check, sign-off ``constrained`` and ``equiv`` on the 1.1 layout
   * - DR-18
     - Of 1.0's 107.5 mW of SRAM power, 44.0 mW is the specification's fixed figure and about 60.7 mW the kit
       view's clock-pin energy, charged at every edge whatever the chip enable. A saving planned from SRAM enables
       is not there.
     - high
     - The power target is set on the standard cells (90.3 mW in 1.0), and SRAM enables and clock pins are left
       alone.
     - power split of f16 (:doc:`../runs/power_split`)
   * - DR-19
     - The power check's workload, window and mode were set outside the locked limits. A window over the stall
       phases, or another run as the workload, would report less power with no change to the design, and the
       static-drop limit rests on that power.
     - medium
     - The locked limits fix the workload run (``test=workload``) and the ``func`` mode, the project's
       configuration sets no window, and the testbench and its cases are locked.
     - sign-off ``lock``, and the comparison of 1.0 and 1.1 on the same workload (:doc:`../runs/release_1_1`)
   * - DR-20
     - A missed job target kept in ``signoff/pending`` blocks the release run, which allows nothing open. A met
       one moves power and cells by more than 2%, and the release run's ``record`` check then fails against 1.0's
       ``runs/signoff.csv``.
     - medium
     - A missed job target is stated in the release notes and the README, not as a sign-off item.
       ``runs/signoff.csv`` is recorded again from the 1.1 layout's whole sign-off before the release run.
     - release run of 1.1 from a fresh clone (:doc:`release`)

The reviewers also corrected the reach budget of the freeze wires. Counting the scan flop's clock to output, the
clock gate's enable setup and the gate's earlier clock, about 430 ps are left against about 335 ps needed. The placed
timing of the freeze paths is the check.
