First clock trees and global route
==================================

The clock-tree and routing stages (``flow/scripts/cts.tcl``, ``route.tcl``, settings in
``flow/backend_settings.tcl``) were first run on a copy of the r02 placement (``build/backend/3_4_repair.odb``,
clk_core -1.29 ns with ideal clocks). They have not been rerun on the r03 placement.

Clock trees. The stock tree builder was used, not the placed trunk of the plan. The 16 SRAM clock pins were taken
off before the tree was built and hung on the nearest register leaf afterwards, because with them on the tree the
builder gave the SRAMs their own branch and delayed every register to match (SRAM clk0 at 7.5 ns, 5.6 ns of skew).
clk_smp's root was delayed with five clkbuf_8 to match clk_core. Two settings were tried: run A left clustering to
the builder, run B used clusters of 40 within 200 um and 800 um between buffers.

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core insertion at ss
     - setup at ss after repair
     - hold after repair
     - hold buffers
   * - A
     - 3.88 to 5.07 ns
     - -0.726 ns, 34 endpoints
     - ff -0.315 ns
     - 363
   * - B
     - 3.76 to 4.89 ns
     - -0.432 ns, 9 endpoints
     - ff -0.163 ns (one shift-mode scan hop)
     - 256

The project's clock check on run B with placement parasitics (``scripts/clock_report.tcl``)::

    mode   corner item                       insertion      skew  result
    func   ss     clk_core                       4.865     1.124  FAIL
    func   ss     clk_smp-clk_core                   -     1.303  FAIL
    func   tt     clk_core                       2.825     0.683  FAIL
    func   tt     clk_smp-clk_core                   -     0.798  FAIL
    clock_report: FAIL, 6 misses

clk_smp, clk_fwd and clk_apb met both limits at every corner (ss insertion 3.41, 2.13 and 1.84 ns). At ss the
port and the clock mux alone take about 1.2 ns and each clkbuf_16 level 0.45 to 0.6 ns, which a stock tree to the
far SRAM pins cannot fit into 3.5 ns. The hold-buffer table (``scripts/hold_buffers.tcl``) gave 248 buffers,
2,392 um2, 0.32% of standard-cell area, against 8%.

Global route on met1 to met4 (layer adjustments 0.45, 0.35, 0.1, 0.1)::

    met1            621267        209750           33.76%            19 /  2 / 9562
    met2            715468        232921           32.56%             2 / 17 / 9373
    met3            743976        170867           22.97%            18 /  1 / 7961
    met4            505786         61167           12.09%             1 / 11 / 3265
    Total          2586497        674705           26.09%            40 / 31 / 30161

Diagnosis. Layer use is only 26% over the die, but the overflow sits in one spot of the centre band, around
x = 1,250 to 1,500 um and y = 1,375 to 1,625 um, where the placed cell density reaches 91 to 95% (replay control,
buffer control and the estimate table, visible in ``runs/layout.png``). Lower adjustments left 22,010 overflow, and
padding the cells there spread the overflow and raised wire length by 9%. The double-width clock rule made the
router drop the rule on congested nets (GRT-0273) and restart its congestion passes, and those runs were stopped.

Fix, not yet run. Lower the placement density of the centre band before global routing, then build the clk_core
trunk of the plan (or a shallower tree with the clock gates as ordinary sinks and buffered SRAM clock stubs).
Detailed routing, fill, GDS and the sign-off run were not reached.
