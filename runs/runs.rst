Runs
====

Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with ideal clocks and placement parasitics
until clock trees exist. Area is the OpenROAD design area, SRAMs included (2,276,308 um2 of it).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - clk_core WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - area (um2)
     - record
   * - r01
     - synthesis, LANES = 2 and 1
     -
     -
     -
     -
     -
     - 2,909,501 and 2,822,732
     - ``r01_trial_synthesis.rst``
   * - r02
     - placement and repair
     - -1.291 ns (-0.92 ns functional)
     - -8.459 ns
     - +0.100 ns
     - not routed
     - not routed
     - 3,081,223
     - ``r02_first_placement.rst``
   * - r03
     - placement and repair
     - -0.350 ns
     - -1.240 ns
     - +0.097 ns
     - not routed
     - not routed
     - 3,083,786
     - ``r03_registered_views.rst``
   * - r04
     - clock trees (stock) and global route, on the r02 placement
     - -0.432 ns after repair
     - -1.20 ns
     - -0.163 ns
     - 30,161
     - not routed
     - 3,095,811
     - ``r04_first_clock_tree_and_global_route.rst``
   * - r05
     - placement and repair, every unit fenced, density 0.45
     - +0.103 ns
     - 0
     - +0.108 ns
     - not routed
     - not routed
     - 3,100,831
     - ``r05_fenced_units_lower_density.rst``
   * - r06
     - first trunk, global and detailed route (stopped in antenna repair)
     - -0.61 ns at global route
     - 
     - 0.000 ns at global route
     - 386
     - 0 (680 antenna nets)
     - 3,120,801
     - ``r06_trunk_and_first_route.rst``
   * - r07
     - second trunk, routed, GDS, full sign-off run
     - -0.365 ns
     - -3.743 ns
     - -0.290 ns (ss)
     - 508
     - 4 (717 antenna nets)
     - 3,133,502
     - ``r07_second_trunk_route_and_signoff.rst``
   * - r08
     - synthesis to the global route stage (stopped in the incremental route after repair)
     - +0.057 ns after the tree; -0.474 ns on the first global routes
     - -10.066 ns on the first global routes
     - +0.070 ns (ff) after the tree
     - 524 on the first global routes
     - not routed
     - 3,131,404 after the tree
     - ``r08_rows_before_grid_and_read_registers.rst``
   * - r09
     - SRAM top edges on the routing grid; routed, GDS, full sign-off run
     - -0.071 ns
     - -0.335 ns
     - +0.027 ns (ff)
     - 0
     - 0 (45 antenna nets)
     - 3,150,549
     - ``r09_sram_edges_on_the_routing_grid.rst``
   * - r10
     - RTL with registers kept once; routed, GDS, sign-off of the routed checks only
     - -0.280 ns
     - -0.598 ns
     - +0.014 ns (ff)
     - 0
     - 0 (62 antenna nets)
     - 3,151,659
     - ``r10_registers_kept_once.rst``
   * - r11
     - clean checkout, lane halves in the tree, port buffers; routed, GDS, views, record and release runs
     - -0.015 ns
     - -0.028 ns
     - +0.008 ns (ff)
     - 0
     - 0 (51 antenna nets)
     - 3,152,139
     - ``r11_lane_halves_and_smaller_leaves.rst``
   * - r12
     - repair on the routed r11 database, routed and antenna-repaired in attempts; sign-off of attempt 3 only
     - -1.741 ns
     - -2.7 ns
     - -0.348 ns (ss)
     - 0
     - 0 router violations; 132 clock opens and 392 DRC violations at sign-off (0 antenna nets)
     - not measured
     - ``r12_routed_repair.rst``
   * - r13
     - tree edits and tie cells in the tree stage, upsizing at global route; routed, GDS, views, sign-off run;
       not taken (clk_core insertion 3.971 ns)
     - -0.239 ns
     - -0.366 ns
     - +0.017 ns (ff)
     - 0
     - 0 (53 antenna nets)
     - 3,152,372
     - ``r13_tree_edits_before_routing.rst``
   * - r14
     - as r13 without the SRAM feed and far-leaf buffers; routed, GDS, clock report and five sign-off checks;
       not taken
     - -0.124 ns
     - -0.228 ns
     - +0.011 ns (ff); -0.0075 ns output hold in shift at ff at sign-off
     - 0
     - 0 (60 antenna nets)
     - 3,149,629
     - ``r14_tree_stage_without_feeds_and_leaf_buffers.rst``
   * - r15
     - registered read entry, lane taps split at gaps, leaves of the other clocks at their registers, diodes only
       at a 50% margin with a second repair; full sign-off
     - -0.244 ns (-0.384 ns at ``sym_valid``)
     - -0.389 ns
     - +0.002 ns (ff); -0.010 ns output hold in shift at ff
     - 0
     - 0 (41 antenna nets)
     - 3,186,262
     - ``r15_registered_read_entry_and_tree_leaves.rst``
   * - r15b
     - r15's tree routed with r14's antenna repair and the 600 um wire limit; four sign-off checks; not taken
     - -0.286 ns
     - -0.455 ns
     - -0.054 ns output hold in shift at ff
     - 0
     - 0 router violations, DRC not run (50 antenna nets)
     - 3,162,162
     - ``r15_registered_read_entry_and_tree_leaves.rst``
   * - r16
     - r15's trees; setup and hold repaired again after the second slew repair on the global routes; full
       sign-off
     - -0.202 ns
     - -0.228 ns
     - +0.007 ns (ff), both modes
     - 0
     - 0 (45 antenna nets)
     - 3,185,809
     - ``r16_timing_repair_after_slew_repair.rst``
   * - r17
     - r16 with runs of single-fanout buffers removed before the global route and drivers upsized after the
       diodes; full sign-off
     - +0.020 ns (flow extraction); passes at sign-off
     - 0
     - +0.016 ns (ff); -0.001 ns output hold in shift at ff at sign-off
     - 0
     - 0 (37 antenna nets)
     - 3,187,069
     - ``r17_buffer_runs_and_driver_upsizing.rst``
   * - r18
     - r17's first global-route session; the last hold repair with the outputs' shift budgets 0.1 ns tighter;
       four sign-off checks; not taken
     - -0.013 ns (flow extraction); -0.016 ns at sign-off
     - -0.013 ns
     - +0.016 ns (ff); output hold in shift passes at sign-off
     - 0
     - 0 router violations, DRC not run (46 antenna nets)
     - 3,187,886
     - ``r18_shift_output_allowance.rst``
   * - r18b
     - r18 with a 20% slew margin in the second global-route session; stopped at global route
     - -1.044 ns (global routes)
     - -1.784 ns
     - +0.080 ns (ff)
     - 0
     - not routed
     - 3,207,262
     - ``r18_shift_output_allowance.rst``
   * - r19
     - r18 with setup repaired again after the incremental route that follows the hold repair; full sign-off;
       assembled on run r17's first global-route session, and not rebuilt by a clean build (r20)
     - +0.040 ns (flow extraction); +0.037 ns at sign-off
     - 0
     - +0.014 ns (ff); every hold check passes at sign-off (+0.013 ns)
     - 0
     - 0 (35 antenna nets)
     - 3,187,950
     - ``r19_second_setup_repair.rst``
   * - r20
     - clean ``make signoff`` from an empty ``build/`` at ``1d831a0``: content-keyed stages, exit checks, no
       mirroring in the tree stage, trunk at default width, a third global-route session; stopped by the global
       route stage's exit check (6 antenna nets)
     - +0.057 ns (tree stage); +0.026 ns (global routes)
     - 0
     - +0.080 ns (ff, tree stage); +0.082 ns (ff, global routes)
     - 0
     - not routed (6 antenna nets, 2,601 slew pins on the global routes)
     - 3,190,985
     - ``r20_clean_build.rst``
   * - r20b
     - second build of ``540d27d`` beside r20 for the comparison (tree mirrored); global route stage stopped by
       its exit check (2 antenna nets); detailed routing and the routed repair run on that database by hand
     - +0.062 ns (global routes); -0.609 ns extracted after detailed routing; +0.241 ns after the routed repair
     - 0
     - +0.072 ns (ff, extracted, after the routed repair)
     - 0
     - 0 router violations after detailed routing and after the routed repair; 6 antenna nets; 2,219 slew
       pins (extracted)
     - 3,191,830
     - ``r20_clean_build.rst``
   * - r20t
     - placement only, the estimate table in a fence of its own at 0.55 fill: A across the middle of the band,
       B along its south end, C as a square at its south centre
     - A -9.607 ns after ``repair_design``; B -0.062 ns after repair (r20 +0.116 ns); C +0.041 ns after repair, read path +2.930 ns at placement (r20 +1.237 ns)
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - ``r20_table_fence.rst``
   * - r21
     - by hand on run r20's first global-route session (tree of ``1d831a0``), flow of ``9e755a6`` from the second
       session: buffers in place of diode clusters, then detailed routing, the routed repair, finish and a partial
       sign-off run (antenna, electrical, slack, clocks, routing, parasitics)
     - +0.257 ns (global routes); +0.059 ns extracted after detailed routing; +0.212 ns at sign-off
     - 0
     - +0.081 ns (ff, global routes); +0.071 ns at sign-off
     - 0
     - 0 router violations after detailed routing and after the routed repair; 9 antenna nets; 378 slew pins at
       ss (sign-off)
     - 3,177,000 (global routes)
     - ``r21_antenna_split.rst``
   * - r21t
     - tree stage only, on run r20's placement: seven variants of the lane clock branch and repeaters on long runs
     - latest tap at most 0.022 ns earlier than r20's (first round of the tap match)
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - ``r21_lane_tree.rst``
   * - r22
     - clean build: ``make final`` at ``398b694`` in run r20's checkout (placement stages kept by their keys, the
       tree stage's key written by hand once); every stage's exit checks passed to the final database; partial
       sign-off run (antenna, electrical, slack, clocks, routing, parasitics) and ``make clock-report``
     - +0.129 ns (global routes); -0.154 ns extracted after detailed routing; +0.156 ns after the routed repair
     - 0
     - +0.081 ns (ff, global routes); +0.052 ns (ff, extracted, after the routed repair)
     - 0
     - 0 router violations after detailed routing and after the routed repair; 5 antenna nets; 273 slew pins at
       ss (sign-off)
     - 3,177,996
     - ``r22_clean_build.rst``
   * - r22e
     - routed repair and antenna stage by hand on run r22's routed database: second upsizing passes, buffers
       after gates at their largest size, the lane name lookup, and buffers at gates that the diode rounds leave
       over the rule
     - +0.104 ns after the repair; +0.086 ns extracted at the stage end
     - 0
     - +0.052 ns (ff, extracted)
     - 0
     - 0 router violations; 0 antenna nets (3 after the diode rounds); 106 slew pins extracted (flow
       constraints, 273 in r22)
     - not recorded
     - ``r22e_routed_slew_and_antenna_buffers.rst``
   * - r23
     - clean build: ``make signoff SIGNOFF_ARGS=--record`` in a new clone with an empty ``build/`` (moved forward to
       ``e229fa9`` before the tree stage); every stage's exit checks passed to the final database; stopped during
       its sign-off run, which was then taken up by hand with ``--record``: ``SIGNOFF OPEN``, 28 checks passed,
       electrical open; own checks pass
     - +0.234 ns (global routes); -0.142 ns extracted after detailed routing; +0.177 ns after the routed repair
     - 0
     - +0.084 ns (ff, global routes); +0.066 ns (ff, extracted, after the routed repair)
     - 0
     - 0 router violations after detailed routing and after the routed repair; 0 antenna nets; 101 slew pins at
       ss, none at tt (sign-off)
     - 3,181,841 (global routes)
     - ``r23_clean_signoff_build.rst``
   * - r24
     - release 1.1: ``make signoff SIGNOFF_ARGS="--release -j 12"`` in a clean clone with an empty ``build/`` at
       ``7be1f33``; its databases from placement repair on bit-identical to run r23's but for the first global-route
       session's; ``SIGNOFF FAIL``
       on the release bars, 30 checks passed, electrical failed on the slew row; own checks pass
     - +0.175 ns (sign-off, extracted)
     - 0
     - +0.067 ns (ff, sign-off)
     - 0
     - 0 DRC violations; 101 slew pins at ss
     - 3,181,841 (global routes, as r23)
     - ``r24_release_1_1.rst``
   * - r25
     - tree stage by hand on run r23's placement: four lane runs per gate (r25a), the clk_fwd synchronizer
       below its mux (r25b), the synchronizer beside rank 1 and two clk_fwd branches (r25c); what-ifs on the
       lane runs on run r23's final database
     - +0.088 ns (r25c)
     - 0
     - +0.080 ns (r25c)
     -
     -
     - 3,139,244 (r25c)
     - ``r25_tree_stage_clock_runs.rst``
   * - r26
     - global route, third session; stopped on its setup exit check (machine replaced, logs lost)
     - -0.068 ns
     - not read
     - +0.082 ns
     - 0
     - not routed
     - 3,116,907 after placement repair
     - ``r26_global_route_setup.rst``
   * - r27
     - whole sign-off run, ``SIGNOFF FAIL``: slack passes, 140 slew pins at ss, clocks fails on port skew in
       shift and clock slew at tt
     - +0.226 ns
     - 0
     - +0.033 ns
     - 0
     - 0
     - 3,202,745 (global routes)
     - ``r27_port_repairs_build.rst``
   * - r28
     - final GDS and views, tree stage only changed; clocks and electrical groups run: port skew in shift passes,
       clk_core and clk_smp insertion and the clock slew at tt fail
     - -0.235 ns
     - -0.235 ns
     - +0.066 ns
     - 0
     - 0
     - 3,205,922
     - ``r28_tree_stage_root_and_tap_changes.rst``
   * - r29
     - final GDS and views, spread leaves split in the tree stage; clock report worse (clk_core 3.915 ns at ss)
     - +0.245 ns
     - 0
     - +0.068 ns
     - 0
     - 0
     - 3,207,404
     - ``r29_split_clock_leaves.rst``
   * - r30
     - first global route session, stopped (DRT-9419 after clock diodes were removed); jumpers served 27 of 117 clock nets
     -
     -
     -
     -
     -
     -
     - ``r30_clock_net_jumpers.rst``
   * - r31
     - final GDS, views and whole sign-off run; clock-net diodes set again on the routed wires; SIGNOFF FAIL, 27 passed (antenna 2 clock nets, electrical open); committed result
     - +0.279 ns
     - 0
     - +0.061 ns
     - 0
     - 0
     - 3,206,977
     - ``r31_clock_diodes_on_routed_wires.rst``
