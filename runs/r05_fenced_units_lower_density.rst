Placement with every unit fenced
================================

This run (``make place`` on the RTL of r03, flow of commit ``b2dab73``) follows the global route of r04, whose
overflow of 30,161 sat in one spot of the centre band where the placed cells reached 91 to 100% of the area.

Diagnosis. Reading the density of the r03 placement in 62.5 um bins by unit showed the hot bins held the burst list
(``u_buffer_control``) on top of the estimate table and the replay control. The burst list, the result FIFO, the
two handshakes and the event counters belonged to no unit list, so they went into the narrow fence of the gaps
between the unit fences (75,829 um2 of cells in strips 20 um wide). The placer spread them over the middle fence,
whose density it did not count them in, and the legalizer then packed both groups into the same rows.

Fix. ``u_buffer_control`` joins the middle fence, and the result FIFO, both handshakes and the event counters join
the APB fence at the north, beside the register file that reads them. The gaps fence now holds 43 cells (414 um2).
The target density went from 0.60 to 0.45, since the middle fence is only 25% full (466,022 um2 of cells in
1,884,557 um2).

From ``build/flow/logs/2_*`` and ``3_*``::

    fence apb          3996 cells     47003 um2
    fence middle      53047 cells    419416 um2
    fence gaps           43 cells       414 um2
    [INFO RSZ-0038] Inserted 11250 buffers in 6245 nets.
    [INFO RSZ-0032] Inserted 68 hold buffers.
    slow setup clk_core: wns 0.103 ns tns 0.000 ns, 0 failing endpoints
    slow setup clk_smp: wns 5.715 ns tns 0.000 ns, 0 failing endpoints
    slow setup clk_fwd: wns 3.248 ns tns 0.000 ns, 0 failing endpoints
    slow setup clk_apb: wns 18.236 ns tns 0.000 ns, 0 failing endpoints
    fast hold: wns 0.108 ns tns 0.000 ns, 0 failing endpoints
    Design area 3100831 um^2 49% utilization.

.. list-table::
   :header-rows: 1

   * - run
     - highest 62.5 um bin density
     - clk_core WNS at ss (ideal clocks)
     - TNS
     - hold at ff
   * - r03
     - 103%
     - -0.350 ns
     - -1.240 ns
     - +0.097 ns
   * - r05
     - below 75%
     - +0.103 ns
     - 0
     - +0.108 ns

Timing closes with ideal clocks and placement parasitics, so the extra register stage in the replay control's
release path that r03 held in reserve is not needed. The stage took 55 minutes, 50 of them in ``repair_design``,
which buffers the ``scan_en`` net and the many slew misses against the 0.5 ns transition limit of the SDC.
Not checked here: clock trees and routing, which follow in the next runs.
