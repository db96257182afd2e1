Project checks
==============

After the sign-off command, ``make signoff`` runs six checks of our own. Three cover targets that the command
does not measure (the scan chains, the control outputs after reset and the share of SLVT cells). The fourth reads
the clock trees at the slow and fast corners in both modes, where the command reads clock-pin slew at the typical
corner only. The fifth looks inside the design for the freeze and for array indexes in range. The sixth reads the
hand-off constraints as a chip team would. ``make checks`` runs them alone. Each check prints what it
measured and exits non-zero on a miss, on a missing input and on anything it cannot read. Their inputs are make
variables, so that they can be pointed at any netlist, layout, parasitics or constraints.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Reads
     - Fails when
   * - Scan shift
     - ``scripts/check_scan_shift.py``, ``tb/scan_shift_tb.sv``
     - final netlist, cell and SRAM LEFs, the kit's cell models, the SRAM models
     - a chain is broken, forks or mixes clocks, a register is on no chain, or a chain's output differs from
       its input by a single bit or is unknown
   * - Control outputs after reset
     - ``scripts/check_reset_x.py``, ``tb/reset_x_tb.sv``
     - RTL files, then the final netlist, with the same models
     - a control output is unknown once its domain is in reset, or high while its reset is asserted
   * - SLVT share
     - ``scripts/check_vt_share.py``
     - final netlist, and the final DEF when there is one
     - SLVT cells are more than 25% of the logic cells
   * - Clock trees
     - ``scripts/check_clock_tree.tcl`` in OpenSTA, once for each mode and corner
     - final netlist, SPEF of the corner, SDC of the mode, Liberty of the corner
     - a port register's clock arrives more than 30 ps from the mean of the port registers, a pin of a tree is
       over the slew limit, or a tree net has no parasitics
   * - Freeze and index bounds
     - ``scripts/check_freeze.py``, ``tb/freeze_tb.sv``
     - RTL files and the synthesized netlist, with the same models and the test cases
     - a register inside the freeze changes or an SRAM is enabled in a frozen cycle, a freeze copy is late, or
       an array index is out of range in a valid stage
   * - Hand-off constraints
     - ``scripts/check_handoff_sdc.tcl`` in OpenSTA, once for each mode and corner
     - the handed-over netlist, parasitics and SDC of the mode, the kit's Liberty of the corner, and the timing
       folder of the sign-off run on the same layout
     - the SDC names an object that the netlist lacks or reads with any message, a loaded net has no parasitics,
       the commands as read differ from sign-off's as sets (apart from the reference registers) or set one thing
       twice, a port is in no interface, or an interface's worst port slack is more than 1 ps from sign-off's

The two simulations run in the four-state simulator named in ``tools/checks.mk``. The kit ships cell Verilog for
its RVT cells only, so each check writes, in its run folder, a model file of the cells that the design uses,
copied from the RVT models under the LVT and SLVT names (a cell's function is the same in every flavor), with
the kit's primitives once.

Scan shift
----------

The script traces every chain in the final netlist from ``scan_in[i]`` to ``scan_out[i]``. From each register's
``QN`` it follows buffers and inverters (timing repair puts both on scan paths) to the one scan input that the
net reaches: the ``SI`` pin of a scan flop, the scan multiplexer ahead of a register with a reset, a lockup latch
or the chain's scan output. It counts the inversions on the way. Every scan flop inverts, because ASAP7's SDFH has
only ``QN``, and so does a register with a reset, whose multiplexer passes the chain straight to ``D``. The trace
fails on a net that reaches no scan input or more than one, on a chain that ends at another chain's output, on a
register in two chains or in none, and on a chain whose registers are not all clocked from its own clock
(``clk`` for chains 0 to 30, ``cfg_clk`` for chain 31). It also checks that each multiplexer is selected by
``scan_en``.

The testbench then holds ``scan_en`` and ``test_mode`` at 1 and both resets high, runs both clocks at the shift
mode's 10 ns, ``cfg_clk`` 3.3 ns apart from ``clk``, and shifts a 16-bit LFSR sequence of its own seed into each
chain from an all-unknown start. Each chain's output is sampled after every rising edge of its clock. A chain
passes when its output stays unknown for exactly the traced number of edges and then shows all 200 pattern bits,
inverted where the traced polarity says so, with no unknown. The length is therefore seen twice, in the netlist
and in the simulation, and each must agree with the other.

On the layout of the first full pass (run f0) the trace found 31 ``clk`` chains of 930 or 931 registers and a
``cfg_clk`` chain of 78, 28,921 registers in all, with no lockup latch. All 32 chains passed in 11 s. On f14, whose
chains were ordered again after the clock tree, it found chains of 924 or 925 and 78, 28,739 registers, and all
passed in 8 s.

It was seen to fail on two copies of the final netlist:

* With the ``SE`` pin of ``u_tags.slot_waiting[3][2]`` tied to 0, the trace still passes, but the register takes
  its unknown functional input, and chain 20 shows no known bit: ``CHAIN 20 length 930 first_known -1 invert 0
  mismatches 0 unknown 200 FAIL``.
* With the ``SI`` pin of ``u_decoder.compute_chunk[0]`` left open, the trace fails before simulating:
  ``chain 16 after 603 registers reaches nothing`` and ``328 registers on no chain``.

Control outputs after reset
---------------------------

The testbench starts the design with every register unknown and every input unknown. After 0.1 ns it asserts
both resets, puts the functional mode on ``scan_en`` and ``test_mode``, drives every valid and request input low
and both ready inputs high, and leaves all data, address, id and scan inputs unknown for the whole run, so that
none of them can be what makes a control output known. ``rst_n`` is held low for 16 ``clk`` cycles and
``cfg_rst_n`` for 8 ``cfg_clk`` cycles, the minimum lengths of the interface document (Clocks and resets), and
the run goes on for 200 ``clk`` cycles after that.

``hit_ready``, ``isect_valid``, ``l1_req_valid``, ``l1_rsp_ready``, ``reg_ack`` and ``node_out_valid`` are
sampled in the middle of every ``clk`` cycle. Each domain enters reset within three edges of its clock after its
reset falls, and ``node_out_valid`` follows ``node_in_valid`` two cycles later, so each output is judged from
then on. It must never be unknown, and the five handshake outputs must be low while their reset is held. The
check runs on the RTL and on the final netlist, each in about 2 s.

It was seen to fail twice:

* On an RTL copy of ``kl_hit_port.sv`` in which ``second_valid`` is not reset, ``hit_ready`` is unknown in 198 of
  214 samples, from the release of the reset on (``UNKNOWN hit_ready at 13.490 ns``).
* On a copy of the final netlist in which the ``RESETN`` pin of the ``hit_ready`` register is tied high,
  ``hit_ready`` is high in 14 samples while ``rst_n`` is low.

SLVT share
----------

The target is at most 25% SLVT cells. The script counts the instances of the final netlist by threshold flavor.
The share is taken over the logic cells, which are every standard cell of the netlist, clock tree, buffers and
tie cells included. The SRAMs have no threshold flavor and are left out. Tap, filler and decap cells are left
out as well, because they hold no switching logic, and because the flow fills in all three flavors, so counting
them would dilute the share. The netlist holds none of them. Given the final DEF, the script checks that its
logic cells equal the netlist's and prints the share with the physical cells counted in, for information.

On the layout of run f0 the share was 15.5% (23,638 SLVT of 152,646 logic cells, with 21.8% LVT and 62.7% RVT). With
the 138,445 tap, filler and decap cells counted in it would be 14.5%. The check takes 3 s.

It was seen to fail on a copy of the final netlist with every ``SDFHx1_ASAP7_75t_R`` renamed to its SLVT twin:
``check-vt-share: FAIL SLVT share of logic cells 33.32% against at most 25%``. A file with no module and a missing file both
fail as unreadable.

Clock trees
-----------

The script reads the mode's SDC with ``::clock_tree_built`` set, so that clocks are propagated, then the
corner's SPEF. From each clock port it walks the tree through buffers, inverters and clock gates and collects
every pin on the way, down to the sinks (register clock pins and SRAM clock pins). Each net of a tree must carry
extracted parasitics.

* Slew. The constraints set no clock-path slew limit (``set_max_transition -clock_path``). The script looks for
  one in the constraints as the timer holds them (it writes them back out with ``write_sdc``) and would use the
  tightest one found. Without one it takes the kit's clock-pin limit for ASAP7, 60 ps, which the flow's clock tree
  settings also aim under. The cells' Liberty limit of 320 ps is far looser. The larger of the rising and falling
  slew at every pin of each tree, buffer inputs and outputs, clock gates and clock pins, is held to the limit.
* Insertion delay and port registers. The arrival of the rising clock edge, late, at each sink is its insertion
  delay. The port registers are those whose ``D`` is fed from an input port, or whose ``QN`` reaches an output
  port, through buffers and inverters only (and through the scan multiplexer of a register with a reset). Chain
  ends at the scan outputs count, since the scan ports have budgets like any other. For each clock the mean
  arrival of its port registers is taken, and each must lie within 30 ps of it.

In the shift mode, where ``scan_en`` is held at 1, the timer passes no rising edge through a clock gate whose
``SE`` is held high, and the registers behind gates get no arrival. The script then lifts the case analysis on
``scan_en`` for the arrivals only. ``scan_en`` meets the trees only at those ``SE`` pins, and the gates' clock
arcs do not depend on it. The slews are read with the mode's constraints as written.

Each of the four sessions takes about 2.5 minutes and 1.7 GB. On the layout of run f0 (152,646 cells), every tree
net carried parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk insertion (ps)
     - clk port registers (ps)
     - clk pins over 60 ps
     - cfg_clk insertion (ps)
   * - func, slow
     - 306.1 to 422.2
     - 1,742, mean 332.6, furthest +47.4
     - 1,036, worst 210.1
     - 106.7 to 108.0
   * - func, fast
     - 180.9 to 248.3
     - mean 198.2, furthest +19.6
     - 237, worst 104.1
     - 62.3 to 63.7
   * - shift, slow
     - as func
     - as func
     - as func
     - as func
   * - shift, fast
     - as func
     - as func
     - as func
     - as func

The check fails at both corners. The worst slew is on ``clknet_leaf_807_clk``, one BUFx4f that drives the clock
pins of two cache SRAMs (25 fF each) beside 20 registers of ``u_tags``. The slow corner's slews over 60 ps also
include upper levels of the ``clk`` tree (``clkbuf_5_0__f_clk/A`` at 91 ps). The only port register outside
30 ps is ``u_packer.skid_beat[229]``, the last register of chain 3, which drives ``scan_out[3]``, at +47.4 ps at
the slow corner. ``cfg_clk`` passes everywhere, with a skew of 1.4 ps and a worst slew of 32 ps.

It was seen to fail on two bad inputs at the fast corner. With the slew limit set to the Liberty's 320 ps the
unchanged inputs pass there (port registers within 19.6 ps, worst slew 104.1 ps), so each failure below comes
from the change alone:

* A hand-edited SPEF with the resistance and capacitance of ``clknet_leaf_456_clk`` (the leaf of the
  ``hit_ready`` register and nine other port registers) multiplied by 15. The leaf's registers move out of
  the band (``port register u_hit_port.hit_ready$_DFF_PN0_ at 258.8 ps, +60.5 ps from the mean 198.3``) and
  seven clock pins go over 320 ps (381.9 ps at ``u_hit_port.inv_sent``).
* An SDC that sources the functional constraints and adds ``set_max_transition 50 -clock_path [all_clocks]``.
  The script takes the constraints' limit in place of the kit's (``slew limit 50 ps: the constraints'
  clock-path limit``) and finds 349 pins over it.

Freeze and index bounds
-----------------------

The fifth check, ``make check-freeze``, runs with the other four in ``make checks`` and ``make signoff``. It looks
inside the design, which the sign-off testbench may not do. The Freeze section of the design plan sets the rule:
the freeze register is high in the cycle after an edge at which the packer's skid holds a beat, and in that cycle
every ``clk`` register of the pipeline and every SRAM enable holds. At the ports the output register and the spare
skid entry hide a freeze that comes one edge late, so every sign-off run would pass with one. The check also
asserts the bounds of the array indexes listed in Verification, Known gaps.

``tb/freeze_tb.sv`` drives ``kalimba_lod`` at its ports and plays, from ``tests/cases``, the random scenario (1,500
commands), the miss scenario, 1,500 repeats of the miss scenario's first 16 hits and 3,000 of its first 4 in
random order, and 1,200 commands of the cached scenario. Every beat is checked against its expected beat, under a
tag of the bench's own. The L1 model answers each request after 8 to 58 cycles and interleaves the lines of
different requests.
``isect_ready`` switches every 100 to 400 cycles among five patterns (always high, random, bursts of lows of up
to 40 cycles, toggling, short lows), and ``l1_req_ready`` and the gaps on the hit link are random. Pass-through
traffic runs throughout. Beside the hits, the register port reads ``ID`` and unmapped addresses and writes
unmapped addresses, and during the miss phases it writes ``INVALIDATE``. Those hits have no neighbors, so an
invalidation changes no row, and the token travels the pipeline while it freezes. The scenarios' own register
writes wait until every row has returned.

The bench keeps its own count of the beats held at the output. The count goes up at each edge that ends a cycle
that is not frozen while stage 14 holds a beat (``s14_valid``), and down at each edge at which the port takes a
beat. The skid holds the count less ``isect_valid``, and the cycle after an edge at which it holds a beat is
frozen. At every edge the design's skid count must equal the bench's. In each frozen cycle the bench checks:

* every ``clk`` flop of the netlist that is not in the table below has the same value after the edge that ends
  the cycle as before it, in four states (an unknown value that stays unknown counts as held),
* ``ce_in`` of each of the 16 SRAM macros is low at the end of the cycle (``we_in`` alone does nothing while
  ``ce_in`` is low, and is only counted),
* the eight region copies of the freeze register and the packer's four copies are high.

A copy that is high in a cycle that is not frozen is counted as an early freeze and does not fail the check.

``scripts/check_freeze.py`` reads the synthesized netlist, in which every register keeps its RTL name and its
value, inverted, on ``QN``. It traces each flop's clock through clock gates and buffers to ``clk`` or
``cfg_clk``, sorts the ``clk`` flops by the name patterns below, and writes the bench's probes with one
reference for each flop. A class that matches no flop fails the check, so a renamed register cannot leave the
table silently. The same bench then runs on the RTL, without the flop list, for the SRAM enables, the freeze
copies and the index assertions.

.. list-table:: Registers outside the freeze
   :header-rows: 1
   :widths: 22 42 8 28

   * - Class
     - Names
     - Flops
     - Why it may change in a frozen cycle
   * - freeze register
     - ``u_packer`` ``g_freeze[*].copy``, ``freeze_12``, ``freeze_13``, ``freeze_14``, ``pipe_freeze``
     - 12
     - loaded from the skid's next state at every edge (design plan, Freeze)
   * - output register and skid
     - ``u_packer`` ``isect_valid``, ``g_output_beat[*].part``, ``skid_*``
     - 1,247
     - handshake registers of the intersection link (design plan, Freeze)
   * - hit link skid
     - ``u_hit_port.*``
     - 591
     - the hit link's skid, with the settings copied in beside each record and the invalidation token that joins
       there (design plan, Freeze and Register port)
   * - L1 request side
     - ``u_l1_port`` ``l1_req_*``, ``queue_*``, ``request_taken``, ``id_depth``, ``id_edges``; ``u_tags``
       ``request_*``, ``requests_open``
     - 643
     - the request register, its queue and the tag stage's request register and credit count follow
       ``l1_req_ready``, and the depth and edges kept per id are written by the same request (design plan,
       Freeze; Control path and memories, L1 port)
   * - L1 return skid
     - ``u_l1_port`` ``l1_rsp_ready``, ``skid_*``
     - 1,040
     - handshake registers of the L1 return (design plan, Freeze)
   * - SRAM read captures
     - ``u_cache`` ``capture_count``, ``head_side``, ``tail_side``, ``g_bank[*].g_copy[*].held``,
       ``g_bank[*].u_bank.capture_*``, ``read_issued``, ``issued_*``; ``u_staging`` ``capture_*``,
       ``read_pending``
     - 3,331
     - the two-entry captures, and the flag and side fields of the read in the SRAM that feeds them, which must
       take the read that returns in the first frozen cycle (design plan, Cache)
   * - register port
     - ``u_regs.*``
     - 74
     - the register port (design plan, Freeze)
   * - invalidation report
     - ``u_tags.inv_apply``
     - 1
     - the tag stage's one-cycle report of an applied invalidation to the register port, loaded at every edge,
       since a report held through a freeze would be taken twice (design plan, Freeze; Control path and
       memories, Tag stage)
   * - pass-through
     - ``u_node_pipe.*``
     - 1,026
     - never frozen, always two cycles (design plan, Pass-through)

Of the 28,739 flops of the synthesized netlist, 20,696 on ``clk`` must hold, 7,965 on ``clk`` are outside the
freeze and 78 are on ``cfg_clk``.

Index bounds
~~~~~~~~~~~~

On the RTL the bench asserts, at every ``clk`` cycle, the three index reads past an array end that Verification,
Known gaps lists. Each is checked where the value read is loaded for a valid stage, as the RTL reads it, and must
be known and below the array's size.

.. list-table::
   :header-rows: 1

   * - Read
     - Index
     - Checked while
   * - ``row_at_depth_4[depth_choice[n]]`` in the footprint, for each natural depth n
     - ``depth_choice[n]`` below 6
     - ``front_run`` and ``valid_4``
   * - ``depth_choice_6[natural_depth]`` and ``row_choice_6[natural_depth]`` in the footprint
     - ``natural_depth`` below 6
     - ``front_run`` and ``valid_6``
   * - ``block[step_context]``, ``edges[step_context]`` and ``items[step_context]`` in the pre-decoder
     - ``step_context`` below the number of contexts (3 at 6 lanes)
     - ``step_valid`` and not ``hold``

An index out of range where the stage is not valid is only counted.

Results
~~~~~~~

On the synthesized netlist of the signed-off design the bench ran 35,205 cycles in 66 s, with 7,300 hits and rows
checked, 1,379 L1 requests, 106 register accesses beside the traffic (32 of them invalidations) and 5,152 frozen
cycles in 1,988 runs of up to 39 cycles. In 3,871 frozen cycles stage 14 held a beat. Of the 20,696 flops that
must hold, 20,101 changed in some open cycle and 17,935 changed at the edge just before a freeze began. No SRAM
was enabled in a frozen cycle, against 97,857 enables of an SRAM in open cycles. ``we_in`` was high with ``ce_in``
low 3,739 times in frozen cycles. No freeze copy was late or early, and the skid count always matched.

No register that must hold changed in a frozen cycle, and the netlist run passes in 85 s.

The first run failed on one register. ``u_tags.inv_apply``, the tag stage's report of an applied invalidation to
the register port, fell at the end of the first cycle of a freeze when the token was applied at the edge that
started it (five times in the run). It is loaded with ``probe_inv && run`` at every edge, so it is high for
exactly one cycle for each applied token, like the tag stage's request to the L1 port. No document placed such a
register, and the design plan now puts both with the parts outside the freeze that they feed, since a held event
would be taken twice. The RTL was not changed. The final netlist of the layout (``FREEZE_NETLIST`` set to
``6_final.v``) gave the same result as the synthesized one before that, in 74 s, and was not run again.

On the RTL the run takes 2 s and passes: every one of 43,800, 7,300 and 11,032 checked reads (in the table's
order) had its index in range. ``depth_choice`` was unknown in 36 reads (six cycles, each natural depth) while
stage 4 held no valid hit, from a bias not yet loaded. ``make check-freeze`` took 69 to 87 s in all.

Bad inputs
~~~~~~~~~~

``FREEZE_PATCH=NAME`` applies a small patch to a copy of the RTL in the run folder. The RTL run simulates the copy
and the netlist run synthesizes it again (about 15 s) and simulates that netlist. ``FREEZE_NETLIST`` names another
netlist for the unpatched run. Each patch made the check fail:

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Patch
     - Change
     - Result
   * - ``late-freeze``
     - the eight region copies load from a register of the skid's next state, one edge late
     - RTL: ``COPY FAIL cycle 269 freeze copy 0 is 0 in a frozen cycle``, and cache and staging SRAMs enabled in frozen
       cycles. Netlist: 3,654 register changes in 11 frozen cycles, the first ``u_decoder.u_pre.add_bias[0][0]``
       in the first cycle of a freeze, besides the same copy and SRAM failures.
   * - ``footprint-index``
     - the depth clamp lets a biased depth of 6 through
     - ``INDEX FAIL cycle 6292 footprint depth_choice[5] = 6 indexes row_at_depth_4 in a valid stage 4``, then
       beats with unknown bits
   * - ``predecode-index``
     - a thread that claims a context takes the next one's number
     - ``INDEX FAIL cycle 206 pre-decoder step_context = 3 of 3 contexts in a valid step``, then wrong beats

The index patches were run on the RTL only (``scripts/check_freeze.py`` with ``--rtl`` and ``--patch``). The
bench stops its traffic after 20 failures, so a patched run is short. The netlist run of the signed-off design
passes, so the failures of ``late-freeze`` come from the patch.

Floorplan and scan
------------------

``scripts/check_floorplan.py`` (``make check-floorplan``, in CI and ahead of ``make signoff``) holds the placed
design and the flow's settings to the floorplan and scan targets: outline, utilization, SRAM places and keep-outs,
pin edges and layers, the clock's entry, routing layers, and the scan chains. Since release 1.1 it also requires one
cell on each port's net and gives the longest wire from a pin to that cell, which it reads from the routed DEF when
there is one. It fails above 8 um. That is about 1.4 fF and 0.3 kohm with the vias down to M1, which keeps a Liberty
view's port timing within 1 ps of flat timing, where f16's 80 um behind ``scan_in[16]`` made a gap of 10.2 ps. On
f16's DEF it fails at 166.3 um (``scan_out[30]``), and on f17's and f18's it passes at 3.1 um.

Running the checks
------------------

The make variables below name the inputs. The defaults are the final results of the layout run.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_NETLIST``
     - the final netlist, ``6_final.v``
   * - ``CHECK_DEF``
     - ``final.def`` in the build folder, when ``make picture`` has written it
   * - ``CHECK_SPEF_slow``, ``CHECK_SPEF_fast``
     - ``6_final.spef`` for both, since ASAP7 has one set of extraction rules
   * - ``CHECK_SDC_func``, ``CHECK_SDC_shift``
     - ``constraints/kalimba_lod.func.sdc`` and ``constraints/kalimba_lod.shift.sdc``
   * - ``CHECK_CLOCK_SLEW_PS``
     - 60, the slew limit where the constraints set none

``make checks`` runs them all, and ``make check-clock-tree-MODE-CORNER`` one timing session. With ``-j 2`` the
whole set took 5 minutes on the layout of run f0, most of it in the four timing sessions. Each check keeps its
simulation log or timing report in the ``checks`` folder of the build.
