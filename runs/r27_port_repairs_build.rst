Run r27: build of the port repairs
==================================

Run r27 is ``make -j3 signoff SIGNOFF_ARGS="--record -j 12"`` in a new clone of commit ``d6ec8c2`` with an empty
``build/``, at 12 threads. Its RTL and constraints hold the repairs of the design review's P-1 to P-5, as run
r26 did, and its flow passes a global route within 0.1 ns of setup on to detailed routing (run r26).

Stages
------

::

    synthesis to stitching  5 minutes; die 2,995.52 x 2,135.20 um, 45.0% at the floorplan; 10,047 scan flops on
                            8 chains, 3 lockup latches
    placement repair        72 minutes: setup +0.074 ns at ss, hold +0.092 ns (ff); 175 hold cells;
                            design area 3,116,907 um2, 50%
    tree stage              12 minutes: setup +0.058 ns, hold +0.080 ns (ff); exit checks passed;
                            60 clock pins over the slew limit by the placement estimate
    global route 1          repair_design: 1,824 slew pins before, 246 after; setup +0.035 ns after the diodes
    global route 2          setup -0.013 ns at 6 endpoints after the upsizing and the antenna split; 536 slew pins
    global route 3          fresh route -0.189 ns (u_estimate_table/read_timing_q[4]), +0.258 ns after
                            repair_timing; 0 antenna nets after the last diodes and jumpers; stage end
                            -0.068 ns at 1 endpoint, hold +0.082 ns (ff); overflow 0; design area
                            3,202,745 um2; exit checks passed (floor -0.1 ns)
    detailed route          30 minutes at 12 threads: 0 violations; exit checks passed
    routed repair           extracted at the start: setup -0.832 ns at 4 endpoints, hold +0.013 ns (ff);
                            148 drivers upsized over four passes, 31 gates buffered; setup repair by sizing
                            on u_estimate_table/read_timing_q[14] from -0.746 ns to +0.232 ns; 73 hold cells;
                            104 cells added, 170 resized, 7 moved, 0 clock cells changed; 80 slew pins by
                            the flow's estimate; routing of what changed 55 minutes, 0 violations
    antenna rounds          32 nets on the routed wires; rounds of 102, 5 and 3 diodes; 0 nets after them
                            stage end, extracted: setup +0.231 ns, hold +0.033 ns (ff), +0.097 ns (tt);
                            140 slew pins (flow constraints)
    final                   fill and GDS, 5 hours 7 minutes after the build started

The stage end of the global route read -0.068 ns and the extracted detailed routes -0.832 ns, 0.76 ns worse,
against 0.38 ns in run r23 (+0.234 ns to -0.142 ns). After the slew upsizing the worst path was the estimate
table's read path to ``read_timing_q[14]`` at -0.746 ns, and the routed repair took it to +0.232 ns by sizing.

Sign-off of the timing and antenna groups
-----------------------------------------

The whole sign-off run of ``make signoff`` could not end inside the working session, so the timing and antenna
groups were run on the final database on their own (``signoff run signoff/azurite_bdm.toml --only
timing,antenna --out build/signoff_timing -j 8``, 13 minutes, ``r27_timing_excerpt.txt``)::

    PASS  slack        48 of 48 items passed, 459 s
    FAIL  clocks       16 of 19 items passed, 760 s
            fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3276 ns (at most 1.2), u_fwd_passthrough/fwd_out[23]$_DFF_PN0_/CLK at 2.063, mean 3.391; 138 of 2726 port registers over
    figures: period_ns=11.764 setup_slack_ns=0.22557 hold_slack_ns=0.033229 timed_endpoints=54040

.. list-table::
   :header-rows: 1

   * - item
     - run r23 (earlier RTL)
     - run r27
   * - setup at ss
     - +0.175 ns
     - +0.226 ns (``u_estimate_table/read_phase_q[2]``)
   * - hold, worst corner
     - +0.067 ns at ff
     - +0.033 ns at ff (``g_lane[0].u_farrow_lane/mu_q[0][9]`` scan input), +0.097 ns at tt, +0.322 ns at ss
   * - pins over the slew limit at ss
     - 101
     - 140, worst 0.667 ns at ``clock_lane_1_0_5/A``
   * - port skew in shift at ss
     - pass
     - 1.328 ns against 1.2 ns, the fwd_out rank registers early
   * - antenna
     - pass
     - pass

The constraints as read by sign-off carry 0.834 ns of setup and 0.534 ns of hold uncertainty between
``clk_smp`` and ``clk_core`` in both directions (``timing/func/ss_100C_1v60/sta.tsv``), and slack passes in both
modes at every corner with them, so the chip's pin skew allowance of the integration notes is covered at ss, tt
and ff in both directions.

The project's own checks of ``make signoff`` ran on the same database beside its whole sign-off run: scan shift
PASS through all eight chains on the final netlist (1,255 and 1,256 flops, 100 or 101 bits compared each), the
four-state reset simulation PASS, and the lane idle check PASS (and FAIL, as it must, on the copy with the gate
enable held at 1). The project's clock report (``r27_clock_report_excerpt.txt``) failed on one item, clk_core's insertion at ss::

    func   ss     clk_core                       3.517     0.454  FAIL
    ss     clk_core     0.523   2.253   0.741  over mux, leaves u_replay_control/sram_port1_address[9]$_DFF_P_/CLK

against 3.478 ns in run r23. Skew passes in every domain and between clk_smp and clk_core (0.252 ns at ss). The
clk_fwd tree reaches its registers at 1.952 ns at ss, against 3.070 to 3.517 ns for the other clocks, which is
the port skew in shift that sign-off failed. The tree stage's clk_fwd branches (run r25c) are the only change to
that tree since run r23, which passed that item. The port skew, the insertion and the slew item are listed in ``signoff/pending``.

Whole sign-off run
------------------

The whole sign-off run was started again in the next working session, on the same final database, with the
views that ``make handoff`` wrote from it copied into ``handoff/`` (``make -j3 signoff SIGNOFF_ARGS="--record
-j 3"``, about 67 minutes, ``r27_signoff_excerpt.txt``). It ended in ``SIGNOFF FAIL`` with 28 checks passed::

    FAIL  clocks       16 of 19 items passed, 3782 s
            fail slew/func/tt_025C_1v80: 191.99 ps (at most 150), u_replay_control/sram_port1_address[9]$_DFF_P_/CLK; 5 of 10073 pins over
            fail slew/shift/tt_025C_1v80: 191.99 ps (at most 150), u_replay_control/sram_port1_address[9]$_DFF_P_/CLK; 5 of 10073 pins over
            fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3276 ns (at most 1.2), ...
    SIGNOFF FAIL azurite_bdm (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, levels, faults, record

Rebuilt, DRC (0 violations), LVS (564,768 instances, 87,640 nets, 387 ports), ir (0.404% on VDD, 0.410% on VSS),
goals and every check that had passed before pass. Electrical stays open on the 140 slew pins. Clocks fails on
the port skew in shift and on a second item that the timing-group run had also failed but that was not read then:
the clock slew at tt, 191.99 ps against 150 ps at the five registers of one leaf net of lane tap
``clock_lane_0_0_5``. That leaf (``clkbuf_1_0__f_clock_lane_0_0_5``) drives five registers about 440 um apart
(width plus height) and carries ten antenna diodes of the global route stage, and its extracted load at ss is
0.189 pF, where the placement estimate of the tree stage gave no clock pin over 0.212 ns at ss. The leaves under
the clk_core taps are left as the tree builder makes them, so this item is new with the tap layout of the new
RTL, and it is listed in ``signoff/pending``. The hold-buffer table of this run passes: 475 buffers, 4,722.0 um2,
0.547% of the standard-cell area.

