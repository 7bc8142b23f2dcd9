Rows before the grid, read-capture registers at their pins, and repair on global routes
=====================================================================================

This run rebuilt the block from synthesis with the changes that a reading of run r07 asked for, up to the global
route stage. It did not reach detailed routing or a sign-off run within the session, so the sign-off figures of
r07 still stand in the README and in ``signoff/pending``. Placement is in ``build/flow/results/``. The tree and
global route stages ran in a second work folder, so ``build/backend/`` still holds the r07 databases.

Synthesis. A step ahead of Yosys's memory passes maps every register array to flops, so that a flop keeps its
array's name and index. The block has 68,881 cells against 69,227 in r07. On the synthesized netlist the ``rtl``
check of ``signoff run`` fails on 1,404 of 10,065 registers, against 1,697 of 9,894 before. The rest come from
registers that synthesis merges because their next states are equal, such as the top bits of a Gray pointer and
its binary count and sign-extension bits in the estimate table. Listing them as moved registers (``[[retimed]]``)
left the counts unchanged, so they were not kept. Removing the redundant registers is an RTL change for the next
release.

Floorplan and placement. The tapcell stage now cuts the rows around the SRAMs before the power grid stage, so the
met1 rails follow only the rows that remain. The finish stage, which cut the rails back in r07, was not reached. After global
placement each of the 256 registers that take SRAM read data is set in the channel across from its own ``dout1``
pin. The floorplan check holds each within 120 um of its pin: it passes on the stitched placement (11,428 checks)
and finds no register out of reach after repair, and on the r07 database it fails with 7 loads at 124 to 131 um.
Fixing the registers in place failed at repair, because ``repair_design`` upsized some of them (``sdfxtp_1`` to
``sdfxtp_4``) and the legalizer could not move the larger cells off the taps (DPL-0033), so they are left unfixed.

Every stage now times ss, tt and ff, so hold is repaired at tt as well. With three corners ``repair_design`` took
about 70 minutes at placement. From the repair stage log::

    --- placed                slow setup -196.991 ns (unbuffered nets), hold -0.317 ns at ss, 4 endpoints
    repair_design             8,216 slew and 604 capacitance violations, 10,542 buffers in 6,009 nets
    --- after repair_design   slow setup -1.739 ns, 369 endpoints
    3_4_repair: 68 cells inserted by hold repair
    --- after repair_timing   slow setup +0.036 ns; hold +0.117 (ff), +0.164 (tt), +0.230 (ss)
    Design area 3095430 um^2 49% utilization.

Clock trees. The run keeps the second trunk of r07. After the tree, the clk_smp root delay (nine rounds, to
0.150 ns) and repair, with the shift budgets now in the flow's constraints::

    --- after clock tree      slow setup -0.414 ns; hold -0.367 (ff), -0.497 (tt), -0.776 (ss)
    4_cts: 363 cells inserted by hold repair
    --- after hold repair     slow setup +0.057 ns; hold +0.070 (ff), +0.149 (tt), +0.364 (ss)
    Design area 3131404 um^2 50% utilization.

A fourth tree design was tried beside it on the same placement, with trees built to an estimate only: one root
buffer, a copy of each lane clock gate for each branch, a clkbuf_16 at least every 550 um of trunk, and leaves of
at most 12 registers within 120 um. On placement parasitics it met the clock-pin slew (worst 144 ps at tt, none
over 150 ps) and the skew (0.363 ns at ss), where r07 had 3,042 pins over. Its clk_core insertion at ss was
4.95 ns (mux 0.37, trunk 4.28, leaves 0.30), against 3.57 ns for the second trunk, and matching its near taps to
the far lane registers took 3,076 delay buffers, about 16% of the cell area. Holding 150 ps at tt on met3 costs a
clkbuf_16 every 550 um, about 0.72 ns a millimetre at ss, and the farthest read-capture registers are 3.3 to
3.5 mm from the clock pins, so no tree of this structure reaches 3.5 ns. It was not taken.

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core insertion at ss
     - clk_core skew at ss
     - clock pins over 150 ps at tt
   * - stock (r04)
     - 5.242 ns
     - 0.889 ns
     - not measured
   * - first trunk (r06)
     - 4.616 ns
     - 0.932 ns
     - not measured
   * - second trunk (r07, and this run)
     - 3.569 ns (3.951 routed)
     - 0.317 ns (0.941 routed)
     - 3,042 of 10,091 routed
   * - fourth design (trial)
     - 4.950 ns
     - 0.363 ns
     - 0 of 20,821 (estimate)

Global route. Probes of global routing alone on the placements before repair located the overflow. All of it is
vertical, in the row of routing cells that straddles the top edge of an SRAM (rows at y = 510.6, 1504.2 and
2001.0 um), where the router counts no vertical capacity into the channel; the bottom edges, whose channel cell
lies wholly outside the SRAM, show none. Channels of 100 um instead of 80 um gave 138 against 143, so channel
width is not the cause. Setting the top edges 1.27 um above the 6.9 um grid instead of 0.8 um gave 111.

.. list-table::
   :header-rows: 1

   * - global route probe
     - overflow
   * - r07 tree stage, without and with ``pin_access``
     - 522 and 468
   * - r08 placement before repair, 80 um channels
     - 143 (met2 116)
   * - the same with 100 um channels
     - 138 (met2 134)
   * - the same with top edges 1.27 um above the grid
     - 111 (met2 95)

The global route stage of this run (``flow/scripts/route.tcl``) now repairs on global-route parasitics before
antenna repair and detailed routing. On the tree stage's database the first global route left 524 overflow, and
the repair found what placement estimates had hidden::

    --- global route          slow setup -0.474 ns, 65 endpoints; hold -0.005 ns (ff), +0.049 (tt), +0.240 (ss)
    repair_design             1,906 slew and 46 capacitance violations, 1,761 cells resized, 368 buffers
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_lane_0_2

The incremental global route that follows the repair then ran for about 30 minutes on the overflow at the SRAM
edges, took the wide rule off four clock nets to ease congestion, and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental passes now carry ``-allow_congestion``, as the first pass does; that change has not been run. The
stage's setup and hold repair, the antenna repair on global routes and every later stage were therefore not
reached.

Not run in this session: detailed routing, the ECO stage, finish, GDS and the sign-off run on this placement.
