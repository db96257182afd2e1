Project checks
==============

After the sign-off command, ``make signoff`` runs four checks of our own on the final layout. Three cover
targets that the command does not measure (the scan chains, the control outputs after reset and the share of
SLVT cells). The fourth reads the clock trees at the slow and fast corners in both modes, where the command
reads clock-pin slew at the typical corner only. ``make checks`` runs them alone. Each check prints what it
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

On the final layout the trace found 31 ``clk`` chains of 930 or 931 registers and a ``cfg_clk`` chain of 78,
28,921 registers in all, with no lockup latch. All 32 chains passed in 11 s.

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

On the final layout the share was 15.5% (23,638 SLVT of 152,646 logic cells, with 21.8% LVT and 62.7% RVT). With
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

Each of the four sessions takes about 2.5 minutes and 1.7 GB. On the final layout (152,646 cells), every tree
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
whole set took 5 minutes on the final layout, most of it in the four timing sessions. Each check keeps its
simulation log or timing report in the ``checks`` folder of the build.
