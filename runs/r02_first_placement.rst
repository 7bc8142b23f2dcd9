First placement of the complete design
======================================

The first pass of ``make place`` on the complete RTL with one lane (the RTL of commit ``24ecf6f`` with the smoother
change of ``e4c910c`` already in the working tree, and the flow stages of ``5d33794``) ran synthesis, floorplan, power grid, taps, scan flops, fenced global placement, scan
stitching, detailed placement and repair in 38 minutes, 28 of them in ``repair_design``, which had to buffer the
unbuffered ``scan_en`` net of about 10,000 loads. Timing is with ideal clocks and placement parasitics.

From ``build/flow/logs/3_4_repair.log``::

    slow setup clk_core: wns -1.291 ns tns -8.459 ns, 29 failing endpoints
    slow setup clk_smp: wns 5.657 ns tns 0.000 ns, 0 failing endpoints
    slow setup clk_fwd: wns 3.248 ns tns 0.000 ns, 0 failing endpoints
    slow setup clk_apb: wns 17.477 ns tns 0.000 ns, 0 failing endpoints
    fast hold: wns 0.100 ns tns 0.000 ns, 0 failing endpoints
    [INFO RSZ-0032] Inserted 72 hold buffers.
    Design area 3081223 um^2 49% utilization.

The worst clk_core endpoints at ss (``report_checks -path_group clk_core``)::

    u_replay_control/g_lane[0].g_port1.port1_read_q[98]/SCD   -1.29   (from scan_chain0_lockup2, clk_smp)
    u_estimate_table/request_last_q[0][5]/D                    -0.92
    u_replay_control/g_lane[0].block_end_q[9]/D                -0.68
    u_replay_control/g_lane[0].s2_enable_q[3]/D                -0.44
    u_replay_control/g_lane[0].s2_row_q[9]/D                   -0.35

Diagnosis. The worst path is a shift path: the flow's SDC leaves ``scan_en`` free so that shift paths get hold
repair, and the lockup latch at the clk_smp to clk_core hop of chain 0 then appears as a clk_smp to clk_core path
into a scan input. It does not exist in functional mode, where ``scan_en`` is 0, nor in shift mode, where one clock
drives every tree. The functional misses all start at the burst list's pass pointers in ``u_buffer_control``. The
pass views were combinational multiplexers of the eight slots, and their fields fed, through about 20 levels, the
replay's block and address stages and the smoother's eligibility lookup in ``u_estimate_table``.

Fix. The pass views are registered in ``buffer_control`` (the replay looks at a view only two cycles after moving it
on) and the smoother registers each request's window before looking up the valid bits. The twelve testbench runs
pass with both changes. The synthesis of this run already held the smoother change but not the registered views,
because the RTL edit and the synthesis overlapped; the next run (r03) holds both.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS at ss
     - TNS
     - failing endpoints
   * - first repair (3_3 stage numbering, before the smoother change)
     - -1.085 ns
     - -9.455 ns
     - 34
   * - this run
     - -1.291 ns (-0.92 ns functional)
     - -8.459 ns
     - 29

Not checked in this run: clock trees, routing, and hold with propagated clocks.
