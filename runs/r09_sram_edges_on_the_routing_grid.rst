SRAM edges on the routing grid, routed and signed off without overflow
=====================================================================

This run rebuilt the block from the r08 synthesis (commit ``45ee523``, RTL of ``e4c910c``) with one floorplan change,
routed it and ran sign-off on the routed database. It is the database that the hand-off views and the figures of the
README come from.

Global route overflow. Probes of global routing alone on the r08 tree database located the cause of the overflow at
the SRAM top edges. The SRAM's met1, met2 and met4 obstructions stop 0.62 um inside its outline. With each top edge
0.8 um above a multiple of the 6.9 um routing cell, the obstructions reached 0.18 um into the row of cells along the
edge, and the global router then counted no vertical capacity in any of those cells. Moving the SRAMs alone, with
the same cells and nets:

.. list-table::
   :header-rows: 1

   * - top edge above the 6.9 um grid
     - overflow
   * - 0.80 um (r08 floorplan)
     - 380
   * - 0.62 um
     - 0
   * - 1.27 um
     - 351
   * - 3.45 um
     - 726

The floorplan now sets the top edges 0.62 um above the grid. The die is 2,985.86 x 2,135.20 um (6,375,409 um2).
The first global route of this run had no overflow, against 524 in r08, and detailed routing (7 threads, 33 minutes)
ended with no violation, against 4 shorts in r07::

    Total          2592588        637981           24.61%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Flow timing by stage, from the stage logs (placement parasitics, then global routes, then the finish stage's own
extraction)::

    3_4_repair      slow setup +0.107 ns; hold +0.108 (ff), +0.165 (tt), +0.230 (ss); 68 hold cells
    4_cts           slow setup +0.067 ns; hold +0.074 (ff), +0.154 (tt), +0.349 (ss); 380 hold cells
    5_1 first route slow setup -0.611 ns, 70 endpoints
    5_1 repair      1,855 slew violations, 1,711 cells resized, 234 buffers; 20 setup buffers; 68 hold cells
    5_1 antennas    3,138 diodes over five iterations, 5 nets left on the global routes
    5_1 final       slow setup +0.016 ns; hold +0.079 (ff), +0.147 (tt), +0.322 (ss)
    6_final         slow setup +0.019 ns; hold +0.026 (ff), +0.116 (tt), +0.298 (ss), extracted

Antenna rounds on the routed wires (a new stage, ``flow/scripts/antenna_route.tcl``) took the 45 antenna nets of the
routed database to 2 in two rounds (343 diodes, 3 jumpers) with no routing violation. Sign-off then found two clock
trunk nets open, which the rerouting had left (``clock_trunk_7_net``, ``clknet_1_1__leaf_clock_trunk_7_2``), so that
database was set aside and the final database was rebuilt from the detailed route without the stage. The stage stays
out of the chain.

Sign-off. The run with ``--record`` on the final database (excerpt in ``r09_signoff_excerpt.txt``) ended::

    SIGNOFF FAIL azurite_bdm (not signed off): 21 passed; failed: crossings, routing, lvs, slack, clocks, electrical; open: rtl, antenna

Routing and LVS failed only on pending rows that no longer had a miss under them, which are now removed. Hold passes
at every corner in both modes, output hold in shift mode passes, routing has no short, LVS and DRC pass (DRC took
33 minutes), and the IR check passes with the feed points written from this floorplan (0.43% on VDD, 0.40% on VSS,
193.2 mW). The project's own checks on the same database: the scan shift simulation passes on all eight chains of the
final netlist, the four-state reset simulation passes, ``make hold-buffers`` passes (516 buffers, 0.59%), and the
clock report fails on clk_core's insertion and skew at ss. What fails at sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - r07
     - r09
   * - setup at ss
     - -0.365 ns, 25 endpoints
     - -0.071 ns, 8 endpoints (TNS -0.335 ns), ``sym_ready`` to the store enables of the symbol FIFO
   * - hold, all corners and modes
     - -0.290 ns (ss), -0.174 ns (ff)
     - pass (+0.027 ns at ff)
   * - routing
     - 4 met2 shorts
     - pass
   * - antenna
     - 717 nets
     - 45 nets
   * - data slew at ss
     - 1,149 pins over 0.5 ns
     - 714 pins over, worst 2.254 ns
   * - clock pin slew at tt
     - 3,042 of 10,091 pins over 150 ps
     - 4,391 of 10,061 pins over, worst 729 ps at the lane's read-capture registers
   * - clk_core insertion at ss
     - 3.951 ns
     - 4.083 ns (mux 0.678, trunk 1.943, leaves 1.462)
   * - clk_core skew at ss
     - 0.941 ns
     - 0.812 ns (0.524 at tt)
   * - port skew in shift, scan_clk at ss
     - pass
     - 1.477 ns against 1.2 ns, 254 of 2,682 port registers
   * - rtl
     - 1,697 registers, 6 csb0
     - 1,404 registers, 6 csb0 (the RTL change of run r10 removes the cause)
   * - crossings
     - pass
     - ``u_result_fifo.read_binary_q[3]`` to the read-pointer synchronizer: synthesis merged the Gray pointer's top
       bit into the binary count, so the crossing starts at the binary register (removed by the same RTL change)
   * - port buffers
     - not judged by that version of ``signoff``
     - 33 ports without a buffer (``buffer_ports`` added to the repair stage since)

Causes found. The setup miss is an input path: ``sym_ready`` arrives 4.7 ns after the lane's clock at the port, and
its enable tree to the 32 FIFO entries runs through nine repair buffers; the flow's own extraction gave +0.019 ns
on the same path, so the route stage's setup margin of 0.05 ns is too small for sign-off's extraction. The worst data
slews are on nets that repair on global routes left alone: ``u_replay_control/_2865_`` and ``_2860_`` invert the
constant bank enables ``row_write_bank_enable[1:0]`` and drive long wires, and a scratch rerun of the stage's repair
on the same database left 204 of 488 slew violations, so ``repair_design`` does not repair them. The clock-pin slews
and the leaf insertion come from the read-capture registers, which now stand at their SRAM pins (C-3) while the
lane's leaf clusters were built for registers near the centre band: one leaf (``clknet_3_7__leaf_clock_lane_0_5``)
spans 500 um of the east column's edge with a single clkbuf_16, and the SRAM clock feed (``clock_sram_feed``) drives
ten clkbuf_16 across the die with 1.39 ns of slew at ss.

Not run or not reached: the ECO stage (out of the chain), DRC and LVS on the database with the antenna rounds (that
run was stopped after the opens were found).
