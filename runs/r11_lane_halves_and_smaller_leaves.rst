Lane halves and smaller leaf clusters
=====================================

This run rebuilt the block from a clean checkout with the RTL of commit ``17e774f``, the port buffers of the repair
stage and a changed clock tree, and it is the database of the release run. The commits that built it are
``6dfce99`` and ``9bf63a1``. Their flow scripts are unchanged in the release commit ``4e5f6cb``, which adds the
hand-off views and the pending list, so a clean checkout of it rebuilds this database.

Cause
-----

On run r10 the clock report and the sign-off run showed three faults of the tree. The leaf clusters of 40
registers within 200 um gave 150 to 170 ps of clock slew at tt, just over the 150 ps limit, at most of the 4,164
clock pins over it. The lane's taps held read-capture registers of several SRAMs at once, so their leaf trees
spanned up to 1.5 mm along the column edges and took 1.85 ns at ss, and every other tap was delayed to match them.
The clock mux (mux2_4) took 0.66 ns at ss into the trunk's first level.

Fix
---

Each change was judged on the r10 placement with the tree stage alone and placement estimates, with the clock
report (``CLOCK_REPORT_ESTIMATE``) for insertion and skew at ss and a count of the register and SRAM clock pins over
150 ps at tt.

.. list-table::
   :header-rows: 1

   * - tree
     - leaf clusters
     - lane taps
     - clock mux
     - clk_core insertion at ss (mux, trunk, leaves)
     - clk_core skew at ss
     - clock pins over 150 ps at tt
   * - as in r10
     - 40 within 200 um
     - one level, at least 60 registers a tap
     - mux2_4
     - 3.963 ns (0.664, 1.451, 1.849)
     - 0.551 ns
     - 4,858
   * - smaller clusters
     - 20 within 120 um
     - as in r10
     - mux2_4
     - 3.966 ns (0.664, 1.451, 1.851)
     - 0.510 ns
     - 287
   * - smaller clusters
     - 28 within 150 um
     - as in r10
     - mux2_4
     - 3.964 ns (0.664, 1.451, 1.850)
     - 0.536 ns
     - 287
   * - small lane taps
     - 20 within 120 um
     - one level, at least 16 registers a tap
     - mux2_4
     - 4.545 ns (0.686, 2.925, 0.934)
     - 0.648 ns
     - 212
   * - lane halves (taken)
     - 28 within 150 um
     - two levels, at least 16 registers a tap
     - mux2_8
     - 3.594 ns (0.508, 2.220, 0.866)
     - 0.588 ns
     - 212
   * - lane halves, clk_fwd in two runs
     - 28 within 150 um
     - two levels, at least 16 registers a tap
     - mux2_8
     - 3.628 ns, clk_fwd skew 1.662 ns
     - 0.603 ns
     - 143

Small lane taps alone shortened the leaves but left one level of long runs from the lane clock gate, one for each
small group, which took 2.9 ns. With a first level of two runs, one to each half of the lane's registers, the
trunk took 2.2 ns and the leaves 0.87 ns. A run from the clk_fwd mux to each half of its registers was tried as
well, but the east half spread over 2.4 mm and its skew rose to 1.662 ns, so clk_fwd stays with the tree builder.
The route stage's setup margin was raised from 0.05 to 0.25 ns, since r10's worst path lost 0.34 ns from the global
routes to sign-off.

Flow
----

From the stage logs (slow setup, and hold at ff)::

    3_4_repair      366 port buffers; slow setup +0.027 ns; hold +0.153; 70 hold cells
    4_cts           after the tree -0.343 ns; clk_smp root matched in 8 rounds (1.127 to 0.023 ns)
                    after repair +0.025 ns; hold +0.075; 214 hold cells
    5_1 first route overflow 0; slow setup -0.622 ns, 64 endpoints
    5_1 repair      1,850 slew violations, 200 buffers; 25 hold cells; slow setup +0.202 ns
    5_1 antennas    3,479 diodes, 8 nets left; slow setup +0.152 ns; hold +0.030 (ff)
    5_route         0 violations after 9 iterations, 28 minutes on 7 threads
    6_final         extracted: slow setup -0.015 ns (2 endpoints); hold +0.011 (ff), +0.085 (tt), +0.275 (ss)

The die is 2,984.48 x 2,135.20 um, as in r10, and the design area 3,152,139 um2 (50%) at the end.

Results
-------

Clock report on the routed and extracted database (``scripts/clock_report.tcl``)::

    func   ss     clk_core     3.582     0.688  FAIL
    func   ss     clk_smp      3.312     0.140  pass
    func   ss     clk_fwd      2.535     0.447  pass
    func   ss     clk_apb      1.928     0.174  pass
    func   ss     clk_smp-clk_core   -   0.307  pass
    ss     clk_core     0.501   1.679   1.403  over mux, leaves u_replay_control/g_lane[0].g_port1.port1_read_q[116]$_DFF_P_/CLK

Sign-off items against r10 (r10 from its partial run; r11 from the run of the checks that read the routed database,
``--only slack,clocks,electrical,antenna,routing``, before the release run):

.. list-table::
   :header-rows: 1

   * - item
     - r10
     - r11
   * - setup at ss
     - -0.280 ns, 6 endpoints
     - -0.015 ns, 2 endpoints (TNS -0.028 ns), ``u_estimate_table`` ``window_first_q`` to ``read_phase_q``
   * - hold
     - pass (+0.014 ns)
     - pass (+0.008 ns at ff)
   * - clock pins over 150 ps at tt
     - 4,164, worst 569 ps
     - 212, worst 724 ps
   * - clk_core insertion and skew at ss
     - not reported (4.083 and 0.812 ns in r09)
     - 3.582 and 0.688 ns
   * - scan_clk port skew in shift
     - 1.461 ns
     - 1.384 ns
   * - data slew at ss
     - 819 pins
     - 703 pins, worst 2.151 ns
   * - antenna
     - 62 nets
     - 51 nets
   * - ports without a buffer
     - 32
     - 1 (``scan_clk``)
   * - routing
     - pass
     - pass

The remaining clock-slew misses are the 136 pass-through registers, whose clk_fwd leaf nets each take registers of
both rank corners, and 73 lane read-capture registers, of which the five worst (720 ps) hang on one leaf net at
the east column that also sets clk_core's insertion. The setup miss is the path of r10, now 0.015 ns short.

A fresh global route of the r11 database shows 349 pins over the slew limit on global-route parasitics, and a
``repair_design`` on it leaves 149, among them ``u_replay_control/_2921_``, an inv_1 behind the constant bank
enable ``row_write_bank_enable[0]`` that drives about 1 mm of wire. The tool does not say why it leaves these nets,
and the cause is not yet found.

Release run
-----------

``make signoff SIGNOFF_ARGS="--release -j 14"`` ran at commit ``3f58f3e`` on this database, after a run of the
checks that give the record's figures had renewed ``runs/signoff.csv`` with ``--record``. The verdict is
``SIGNOFF FAIL`` on the release bars: 27 checks passed, among them DRC (33 minutes, 0 violations), LVS, routing,
rtl, equiv, crossings, gatesim (24 of 24), rebuilt, ir (0.41% on each rail) and record, and antenna, slack,
clocks and electrical failed on the items above, each listed in ``signoff/pending``
(``r11_release_excerpt.txt``). The project's own checks in the same run: scan shift PASS through all eight chains
on the final netlist, four-state reset PASS, clock report FAIL on clk_core at ss, hold-buffer table PASS (309 buffers, 3,096.7 um2, 0.38% of the standard-cell area).
