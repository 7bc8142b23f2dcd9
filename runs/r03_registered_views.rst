Placement with registered burst views
=====================================

This run (``make place`` from synthesis, RTL of commit ``e4c910c`` with LANES = 1, flow of ``5d33794`` plus the
lockup-hop exception in ``flow/scripts/repair.tcl``) follows r02, whose functional misses started at the burst
list's slot multiplexers. The burst views are now registered in ``buffer_control`` and the smoother registers each
request's window.

From ``build/flow/logs/3_4_repair.log``::

    slow setup clk_core: wns -0.350 ns tns -1.240 ns, 9 failing endpoints
    slow setup clk_smp: wns 5.510 ns tns 0.000 ns, 0 failing endpoints
    slow setup clk_fwd: wns 3.248 ns tns 0.000 ns, 0 failing endpoints
    slow setup clk_apb: wns 17.420 ns tns 0.000 ns, 0 failing endpoints
    fast hold: wns 0.097 ns tns 0.000 ns, 0 failing endpoints
    [INFO RSZ-0032] Inserted 71 hold buffers.
    Design area 3083786 um^2 49% utilization.

The remaining clk_core endpoints at ss, with ideal clocks and placement parasitics::

    u_replay_control/g_lane[0].released_q[4]/D     -0.35
    u_replay_control/g_lane[0].released_q[2]/D     -0.26
    u_replay_control/g_lane[0].s2_row_q[29]/D      -0.20
    u_estimate_table/request_last_q[0][5]/D        -0.11
    u_buffer_control/release_target_q[7]/D         -0.10

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS at ss
     - TNS
     - failing endpoints
     - hold buffers
   * - r02
     - -0.92 ns (functional), -1.29 ns with the lockup hop
     - -8.459 ns
     - 29
     - 72
   * - r03
     - -0.350 ns
     - -1.240 ns
     - 9
     - 71

The placed clk_core slack is now within 3% of the period, inside the 5% aimed at before clock trees. The other
clocks have positive slack. The remaining misses are the row release and read-row stages of the replay control
and the release target in ``buffer_control``, about 0.35 ns of logic too much. They are left to timing repair after
the clock trees and, if they remain, to one more register stage in the release path. The lockup latch at the
clk_smp to clk_core hop of chain 0 still reads -1.51 ns in a plain ``report_checks`` without the stage's exception;
it carries shift data only.

The layout picture ``runs/layout.png`` was drawn from this run's ``3_4_repair.odb`` by ``make picture``.
Not checked in this run: clock trees, routing, and hold with propagated clocks.
