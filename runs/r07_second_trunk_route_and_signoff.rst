Second trunk, routed block and the first full sign-off run
==========================================================

This run took the r05 placement through the second version of the clk_core trunk, global and detailed routing,
an ECO attempt, fill and GDS, and the first whole ``signoff run`` (commit of this record). The databases are in
``build/backend/``.

Clock tree. The second trunk sets each clock mux under its own pin, gives every child of a trunk node a buffer of
its own, puts the lane clock gates beside the mux in place of a trunk level, splits taps wider than 600 um, and
adds delay buffers at the far end of early taps. The clk_smp root match is now measured with ``scan_mode`` held
low, since with scan_clk live each pin's worst arrival came from the wrong clock. With placement parasitics after
post-tree repair (``scripts/clock_report.tcl``, ``CLOCK_REPORT_ESTIMATE=1``)::

    func   ss     clk_core                       3.569     0.317  FAIL
    func   ss     clk_smp                        3.517     0.217  FAIL
    func   ss     clk_fwd                        3.036     0.441  pass
    func   ss     clk_apb                        2.562     0.287  pass
    func   ss     clk_smp-clk_core                   -     0.247  pass
    func   tt     clk_core                       2.037     0.228  pass

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core insertion at ss
     - clk_core skew at ss
     - clk_smp to clk_core at ss
   * - stock (r03 placement)
     - 5.242 ns
     - 0.889 ns
     - 2.649 ns before the root delay
   * - first trunk (r06)
     - 4.616 ns
     - 0.932 ns
     - 0.379 ns
   * - second trunk (r07)
     - 3.569 ns
     - 0.317 ns
     - 0.247 ns

Routing. Global routing left 508 overflow, 477 of it within 60 um of an SRAM edge inside the columns. Detailed
routing (7 threads, about 35 minutes) ended with 4 violations, all shorts at the port-0 edge of the south SRAMs,
and 717 nets with antenna violations. Repair of those on the routed wires put in 3,539 diodes and left the router
more than 33,000 violations to clear again, so the rounds were turned off and the antenna misses are listed.

ECO. A repair of setup and hold on the extracted routed database brought the flow's own figures to +0.066 ns
setup at ss and +0.080 ns hold at ff, but sign-off then found 135 clock nets open at the trunk's tap delay
buffers and 342 minimum-area violations on clock nets, none of which the unrepaired database has. The ECO stage
was therefore taken out of the chain to the final database (``make eco`` still builds it) until the cause is found.

Finish. Two faults showed only in the sign-off run. The trunk named its buffers after their output nets, which a
Verilog netlist cannot hold, so the netlist checks stopped; the finish stage now renames such nets. The power grid
stage ran before the rows were cut around the SRAMs, so its met1 rails crossed the SRAMs and touched their inner
met1 (769,598 faults at the macro edges in LVS); the finish stage cuts the rails back to the SRAM halos, and the
stage order is to be corrected at the next placement.

Sign-off. ``signoff run signoff/azurite_bdm.toml`` on ``build/backend/6_final`` (the routed database without the
ECO) gave, in order of completion::

    PASS  lock, design, size, bench, coverage, structure, equiv, mutants, gatesim (24 of 24), placement, drc,
          crossings (8 of 8), grid, macros, parasitics, corners, power, constrained, exceptions, sdc, ir
    FAIL  antenna      717 nets break an antenna rule
    FAIL  electrical   slew/func/ss_100C_1v60: 1149 pins over; worst u_replay_control/wire5890/A 2.652 ns (at most 0.5)
                       capacitance/func/ss_100C_1v60: 26 pins over; u_sram_s1_b2/u_macro/dout1[17] 110.5 fF (at most 27.56)
    FAIL  slack        setup/func/ss_100C_1v60: -0.36463 ns; 25 of 26703 endpoints miss, by 3.743 ns in all
                       hold/func/ss_100C_1v60: -0.28963 ns; 5 of 26674 endpoints miss
                       hold/func/ff_n40C_1v95: -0.17447 ns; 5 of 26674 endpoints miss
                       output_hold/shift/tt_025C_1v80: -0.14915 ns (apb_prdata)
    FAIL  clocks       slew/func/tt_025C_1v80: 1129.4 ps (at most 150); 3042 of 10091 pins over
    FAIL  rtl          registers: 1697 of 9894 registers' next states differ from the RTL
                       macros: 6 of 472 macro inputs differ from the RTL (csb0)
    FAIL  routing      rules/Short/met2: 4, at the port-0 edges of u_sram_s1_b3 and u_sram_s0_b3
    FAIL  lvs          macro: 2 faults at the macro's edge, the same two places

The IR check read 0.40% on each rail (7.3 mV on VDD, 7.1 mV on VSS) with the feed points at the met5 strap ends.
The project's own checks on the same database::

    clock_report   func ss clk_core 3.951 ns, skew 0.941 ns FAIL; func tt clk_core skew 0.642 ns FAIL;
                   clk_smp-clk_core 0.247 ns (ss), 0.144 (tt), 0.096 (ff) pass; 4 misses in all
    hold_buffers   160 buffers, 1,481 um2, 0.19% of 790,250 um2 of cells: PASS
    scan_shift     8 chains through the final netlist: PASS
    reset          four-state reset simulation: PASS

Every miss is listed in ``signoff/pending``. The clock tree's leaf nets under the lane's read-capture registers
carry the worst clock slew and most of the skew, so the next tree needs a slew target on its leaves; the repair
after routing must be made to keep clock nets whole before it rejoins the chain, and antenna repair has to move
ahead of detailed routing once the overflow at the SRAM edges is gone. Whether the met1 rails that crossed the
SRAMs during routing added to that overflow has not been checked.
