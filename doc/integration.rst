Azurite-BDM integration
=======================

The payload processor carries four copies of ``azurite_bdm``, one for each beam group. Each copy is a hard block
with its own sample input, symbol output, descriptor and APB ports, and each passes the 68-bit forward-link bus of
the payload switch from its west edge to its east edge. This manual gives what chip integration needs to place,
power, clock, reset and test the copies. The ports and registers are specified in the Azurite-BDM interface
manual, and the design in the Azurite-BDM specification.

The views are built by ``make views`` from the final database. The text views (LEF, Liberty at the three corners
and the SDC of both modes) are committed in ``handoff/`` by ``make handoff``, which first reads them back with
``make check-views``. GDS, the netlist and SPEF at each corner stay in ``build/handoff/``. The committed views are
those of run r31, which is ``make handoff`` on the earlier stages of runs r27 and r29 with unchanged inputs, and is
not signed off. Each figure below names the run that it comes from, and those of run r23 were measured on the
earlier RTL.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``build/handoff/azurite_bdm.gds``
     - the block with the eight SRAMs' layout merged in, and metal fill on met1 to met5
   * - LEF
     - ``handoff/azurite_bdm.lef``
     - outline, signal pins, supply pins, obstructions
   * - Liberty
     - ``handoff/azurite_bdm_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - functional mode, from the extracted final database, one corner per session
   * - SDC
     - ``handoff/azurite_bdm_func.sdc``, ``handoff/azurite_bdm_shift.sdc``
     - the block's constraints of each mode, written for the final netlist
   * - netlist
     - ``build/handoff/azurite_bdm.v``
     - the final netlist, without supply ports
   * - SPEF
     - ``build/handoff/azurite_bdm_<corner>.spef``
     - extracted with the kit's maximum, nominal and minimum rules at ss, tt and ff

The Liberty models hold functional mode only: setup and hold arcs of each input to its clock, clock-to-output
arcs of each output, the minimum and maximum clock tree path of each functional clock, and ``VDD`` and ``VSS`` as
supply pins with a voltage map at the corner's supply. The arcs are the block's own delays, without its 5% OCV
derate and clock uncertainty, which chip timing applies as it does to its own paths. An output's capacitance
attribute stands for the block's output net and is part of the load that its tables are read at. Scan shift is
timed at chip level on the netlist and SPEF with the shift SDC.

``make check-views`` compares every setup, hold and clock-to-output arc of each Liberty file with the block timed
the same way on the final database and that corner's SPEF. In run r23 the input arcs agree to within 1 ps and the
output arcs to within 0.074 ns at ss, 0.045 ns at tt and 0.033 ns at ff, the difference that lumping the output net
into one capacitance makes. Arcs whose paths pass an SRAM rest
on the SRAM's typical-only model (`SRAM models`_) and are estimates.

Outline and orientation
-----------------------

The block is 2,995.52 um wide (east-west) and 2,135.20 um high, 6.396 mm2, of class BLOCK with its origin at the
lower-left corner. The LEF declares no symmetry, so the block is placed in R0 only. Each copy then takes its
samples and the forward-link bus on its west edge and delivers symbols and the bus on its east edge, so the four
copies fit a floor where the channelizer lies west and the turbo decoders and modulator lie east.

Chip wiring cannot cross the block. Its LEF obstructs li1 and met1 to met4 over the whole outline, and met5
between the supply straps, because the block's metal fill occupies met5 there. Signals between the copies route
around them.

Pin map
-------

Every signal pin stands on the die edge. Pins on the west and east edges are met3 rectangles of 0.80 um by
0.30 um, and those on the north and south edges met2 rectangles of 0.14 um by 0.485 um. Positions are the pin
centres, from the lower-left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position along the edge
   * - west
     - met3
     - ``fwd_in[67:0]``
     - y = 2,043.06 to 2,134.18 um
   * - west
     - met3
     - ``smp_valid``, ``smp_sync``, ``smp_data[31:0]``
     - y = 43.86 to 88.74 um
   * - east
     - met3
     - ``fwd_out[67:0]``
     - y = 2,007.70 to 2,098.82 um
   * - east
     - met3
     - ``sym_valid``, ``sym_data[31:0]``, ``sym_ready``
     - y = 0.34 to 45.22 um
   * - north
     - met2
     - ``desc_valid``, ``desc_data[63:0]``, ``desc_ready``
     - x = 1,377.47 to 1,437.27 um
   * - north
     - met2
     - ``clk_core``, ``clk_smp``, ``clk_fwd``, ``clk_apb``, ``scan_clk``, ``rst_core_n``, ``rst_smp_n``,
       ``rst_fwd_n``, ``apb_presetn``
     - x = 1,488.79 to 1,496.15 um
   * - north
     - met2
     - APB4 ports (``apb_psel`` to ``apb_pslverr``)
     - x = 1,652.55 to 1,732.59 um
   * - south
     - met2
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 1,504.43 to 1,520.07 um

``make check-views`` holds the LEF to these sides and layers, to the order along the west and east edges, and to
the clock and scan pins at the centres of the north and south edges.

Power
-----

The supply pins are ``VDD`` and ``VSS``. Each is a set of met5 straps of 1.6 um across the whole width, at a
pitch of 27.2 um per net, so that VDD and VSS alternate every 13.6 um: 77 VDD straps and 78 VSS straps, the
lowest a VSS strap at y = 23.68 um. The ends of the met4 straps on the north and south edges are pins as well,
but the grid is designed to be fed at the met5 strap ends on the west and east edges, 154 points on VDD and 156
on VSS. These are the feed points of the sign-off IR check, listed in ``signoff/power_sources.toml`` and
regenerated from the power grid stage by ``make power-sources`` (``scripts/power_sources.tcl``).

The block's static drop, with every strap end held at the supply, is 0.40% of 1.8 V on VDD (7.2 mV) and 0.40% on
VSS (7.3 mV), at tt on the testbench's workload run at 194.7 mW, with each SRAM taken at 8 mW (run r23 sign-off run).
The block thus uses 0.40% of the 3% limit, and the chip grid may drop at most 2.60% (46.7 mV) on each rail
between its supply and the strap ends. A copy fed at fewer strap ends has a larger drop of its own, which
has not been measured.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - domain
   * - ``clk_core``
     - 85 MHz
     - chip PLL
     - the core and all eight SRAMs
   * - ``clk_smp``
     - 42.5 MHz
     - chip PLL, edge-aligned with ``clk_core``
     - sample input register, time base and window compare
   * - ``clk_fwd``
     - 80 MHz
     - forward-link clock, asynchronous
     - the two pass-through ranks only
   * - ``clk_apb``
     - 25 MHz
     - asynchronous
     - APB register file and its halves of the crossings
   * - ``scan_clk``
     - 25 MHz at most
     - tester
     - all four trees in scan shift

Each functional clock enters a ``clock_mux`` (sky130_fd_sc_hd__mux2_4 in the netlist, taken to mux2_8 by the
clock tree stage) under its pin, which selects ``scan_clk``
while ``scan_mode`` is high. The mux is a plain multiplexer, so ``scan_mode`` must only change while both of its
clocks are stopped or the block is in reset, to avoid a short pulse on the trees.

``clk_smp`` is ``clk_core`` divided by two, and the block times the paths between them in both directions as one
clock system. The chip must deliver the two clocks to their pins with rising edges aligned. The block's skew
between the two trees at the crossing flops is at most 0.280 ns at ss, 0.175 ns at tt and 0.116 ns at ff against
the limit of 0.6 ns, so the chip's own skew between the ``clk_core`` and ``clk_smp`` pins may be at most 0.320 ns
at ss, 0.425 ns at tt and 0.484 ns at ff. Chip timing cannot see the crossings inside the block, so the block's SDC
adds 0.484 ns, the largest of these figures, to the setup and hold uncertainty of every path between the two clocks,
in both directions and at every corner. With it, slack passes in both modes at ss, tt and ff on the layout of run
r31 (its whole sign-off run), so the allowance is covered at every corner in both directions. The skew
figures above are run r23's.

Insertion delay for clock balancing, functional mode, run r23. The first figure of each cell is the late arrival
of the rising edge at the farthest register or SRAM clock pin, with the SDC's 5% derate, from
``scripts/clock_report.tcl`` (``make clock-report``). The second is the Liberty's ``max_clock_tree_path`` and the
third its ``min_clock_tree_path`` (rising edge, without derate), which chip timing reads from the model.

.. list-table::
   :header-rows: 1

   * - clock
     - ss 1.60 V 100 C (ns)
     - tt 1.80 V 25 C (ns)
     - ff 1.95 V -40 C (ns)
   * - ``clk_core``
     - 3.478, 3.253, 2.844
     - 1.942, 1.818, 1.574
     - 1.303, 1.221, 1.050
   * - ``clk_smp``
     - 3.275, 3.059, 2.909
     - 1.821, 1.702, 1.616
     - 1.214, 1.135, 1.085
   * - ``clk_fwd``
     - 2.605, 2.410, 1.992
     - 1.458, 1.351, 1.123
     - 0.951, 0.881, 0.742
   * - ``clk_apb``
     - 3.101, 2.884, 2.707
     - 1.722, 1.603, 1.505
     - 1.139, 1.061, 0.998

Every clock is within the specification's 3.5 ns of insertion and 0.6 ns of skew (clk_core 0.427 ns at ss).
clk_apb's root carries a delay cell, which brings its registers near clk_core's in scan shift.

In scan shift ``scan_clk`` drives all four trees through the muxes. The clock report gives the skew within each
tree in shift (the same as in functional mode, 0.437 ns at most, on clk_fwd at ss) but not the insertion from
``scan_clk``, which has not been measured. The chip's scan timing must therefore be taken from the netlist and
SPEF with the shift SDC, not from the Liberty models.

Resets
------

Each domain has its own active-low reset port. The minimum lengths and what each reset does alone are given in
the interface manual (Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - assertion
   * - ``rst_core_n``
     - ``clk_core``
     - 160 ns
     - synchronous, through two ``clk_core`` flops
   * - ``rst_smp_n``
     - ``clk_smp``
     - 94.2 ns
     - synchronous, through two ``clk_smp`` flops
   * - ``rst_fwd_n``
     - ``clk_fwd``
     - 50 ns
     - asynchronous, released through two ``clk_fwd`` flops
   * - ``apb_presetn``
     - ``clk_apb``
     - 160 ns
     - asynchronous, released through two ``clk_apb`` flops

``rst_core_n`` and ``rst_smp_n`` act only while their clocks run, because the core and sample domains take both
edges of their resets through two flops. At power-up the clocks must therefore run before these two resets are
released, and a reset held while its clock is stopped clears nothing. The resets may be asserted and released in
any order and may overlap. ``desc_ready`` rises only when both the core and the sample domain are out of reset and
the core has reloaded its configuration from the APB registers, so the descriptor source needs no order of its
own. Each reset port is timed to its synchronizer within one period of its domain and has no hold check. In scan
mode every reset port drives its domain directly, and the resets are held high while shifting.

Port budgets
------------

The budgets are the SDC's input and output delays. Each counts from the mean arrival of its clock at the block's
registers (the SDC sets a reference pin inside the tree), not from the clock pin, and sign-off measures them the same
way. Chip timing must therefore time these ports on the Liberty arcs, which run from the clock pin and include the
block's clock latency, and not take the budgets as counted from the pin. At ss the Liberty puts ``sym_valid`` about
8.2 ns and ``desc_ready`` about 7.4 ns after the ``clk_core`` pin, later than the 5.86 ns and 6.46 ns that budgets
counted from the pin would leave. Minimum input and output delays are 0 ns. Each input is modelled as driven by
sky130_fd_sc_hd__buf_4, and each output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget outside the block (ns)
   * - ``smp_valid``, ``smp_sync``, ``smp_data``
     - func
     - ``clk_smp``
     - input 10.6
   * - ``fwd_in``
     - func
     - ``clk_fwd``
     - input 6.9
   * - ``fwd_out``
     - func
     - ``clk_fwd``
     - output 6.3
   * - ``sym_valid``, ``sym_data``
     - func
     - ``clk_core``
     - output 5.9
   * - ``sym_ready``
     - func
     - ``clk_core``
     - input 4.7
   * - ``desc_valid``, ``desc_data``
     - func
     - ``clk_core``
     - input 5.3
   * - ``desc_ready``
     - func
     - ``clk_core``
     - output 5.3, an assumption, since the requirements give the descriptor port's budget for inputs only
   * - APB4 ports
     - func
     - ``clk_apb``
     - input 16.0, output 16.0
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - ``clk_core``
     - input and output 2.941 (25% of the period), where they carry no data
   * - every port
     - shift
     - ``scan_clk`` (40 ns)
     - input 10.0, output 10.0

The forward-link bus has exactly two ``clk_fwd`` ranks from pin to pin, so ``fwd_out`` follows ``fwd_in`` two
``clk_fwd`` edges later. In run r23 every port meets its setup and hold budgets, counted from the mean register
clock arrival, in both modes at every corner (worst output hold +0.196 ns, in shift at ff).

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flip-flops
     - lockup latches
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,256: 137 on ``clk_fwd``, 198 on ``clk_apb``, 219 on ``clk_smp``, 702 on ``clk_core``, in that order
     - 3, one at each change of domain (``scan_chain0_lockup0`` to ``scan_chain0_lockup2``)
   * - 1 to 6
     - ``scan_in[i]`` to ``scan_out[i]``
     - 1,256 each, all on ``clk_core``
     - none
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - 1,255, all on ``clk_core``
     - none

The chains are stitched after global placement (run r27 order, ``3_2_scan_stitch_chains.tsv`` beside the
stitched database). To shift, ``scan_mode`` and ``scan_en`` are held high, every reset port is held high and
``scan_clk`` runs at 25 MHz or less. A bit on ``scan_in[i]`` appears on ``scan_out[i]`` after as many rising
edges as the chain has flip-flops, so one load takes 1,256 cycles, 50.2 us at 25 MHz. Each lockup latch
(sky130_fd_sc_hd__dlxtn_1) is clocked by the launching domain's tree and adds no cycle. The chip can shift the
four copies' chains in parallel, from its own scan ports, or join them in series.

SRAM models
-----------

The kit ships the sky130_sram_2kbyte_1rw1r_32x512_8 SRAM with a typical-corner Liberty view only. The block is
timed at ss and ff with that view and a 10% derate on the SRAMs, and the flow uses a run-time copy of the view
without its 0.04 ns transition limit on the address and mask pins (the specification, Timing hazards). Every
figure that involves an SRAM is therefore an estimate: the SRAM read paths, the hold at the SRAM inputs, the SRAM
clock pins' share of the insertion delay, the Liberty arcs whose paths pass an SRAM, and the 8 mW per SRAM of the
IR estimate.

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - risk in the requirements
     - how the design meets it
     - status in run r23
   * - sample words enter ``clk_core`` on a single-cycle path through at most a two-input mux
     - capture registers each tagged word from the sample domain through at most one two-input mux, and a toggle
       bit marks each new word
     - timed in both directions, with no setup or hold miss on the crossing
   * - the light clk_smp tree sets ss setup against ff hold at the crossing
     - clk_smp's root is delayed with clock buffers until its mean arrival at the crossing flops is within 0.15 ns
       of clk_core's at ss
     - 0.280, 0.175 and 0.116 ns of skew at ss, tt and ff, within 0.6 ns
   * - SRAM read data after the falling edge leaves 5.9 ns to the capture register at ss
     - every read lands in a register with no logic in front of it, placed within about 120 um of the SRAM pins
     - no setup miss on an SRAM read path at ss, and no capacitance miss on ``dout``
   * - SRAM input pins need hold at ff against a late SRAM clock
     - the SRAM clock pins are fed from their own branch buffers, matched to the registers within 0.1 ns at ss,
       and hold is repaired at all three corners
     - no hold miss at any corner
   * - chain hops between domains carry the full insertion difference in shift
     - domains are contiguous within a chain, so only chain 0 changes domain, three times, each through a lockup
       latch
     - the scan shift simulation passes through all eight chains on the final netlist
   * - the pass-through bus crosses a floor whose lower layers the SRAMs block
     - the ranks sit at the north ends of the west and east edges, and the bus crosses the die in the 120 um
       north channel above the SRAM columns
     - no setup or hold miss on ``clk_fwd`` in functional mode

Hold-fix buffers
----------------

Hold repair inserted 358 buffers (3,587 um2, 0.43% of the standard-cell area against the 8% limit) over all
corners and both modes in run r23. ``doc/hold_buffers.rst``, written by ``make hold-buffers``, classes them by
the path that each sits on: 110 on scan paths, 134 on the pass-through bus, 22 on domain crossings, 1 on a reset
release, 67 behind input ports, none ahead of output ports, 24 between registers of one clock and none at the SRAM
pins.

Open items
----------

The block is not signed off. The sign-off run on run r23 ends in ``SIGNOFF OPEN``, with its only miss listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - figure in run r23
     - effect on integration
   * - slew limit
     - 101 pins over 0.5 ns at ss, worst 0.672 ns, none at tt or ff; 56 of them on the clk_fwd and lane clock
       branches
     - none at the ports; the insertion and skew figures above include the slow edges
