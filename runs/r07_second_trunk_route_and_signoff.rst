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
