Second setup repair on the global routes
========================================

This run rebuilt the second global route session, detailed route and finish stages on run r17's first session
(``5_1_global_route_diodes.odb``, unchanged), at commit ``32aa7ea`` with the hand-off views at ``d956546``. It keeps
run r18's shift-output allowance in the last hold repair and is the database that ``make`` builds.

Cause
-----

Run r18 closed output hold in shift but missed setup at ss by 0.016 ns on the estimate-table read path
(``read_entry_q[0]`` to ``read_phase_q[6]``). In both runs r17 and r18 the second session's setup repair ended at
+0.155 ns, short of its 0.25 ns margin, and the incremental route after the hold repair, which legalizes the new
cells and reroutes their nets, took the worst slack to +0.094 ns. Extraction after detailed routing then read 0.07
to 0.11 ns less on that path. Nothing repaired setup after that incremental route.

Fix
---

Setup is repaired once more after the incremental route that follows the hold repair, with the same 0.25 ns
margin, and the changed nets are routed again before the diodes.

Results
-------

Stage figures::

    5_1 repair  601 slew pins; repair_design: 176 buffers, 207 pins left; repair_timing: setup +0.155 ns;
                77 hold buffers, hold +0.080 ns (ff); incremental route: setup +0.094 ns;
                second repair_timing: 17 resized, 1 buffer, 2 pin swaps, setup +0.207 ns; 3,161 diodes,
                776 slew pins; 32 drivers upsized, 542 slew pins, 16 antenna nets; setup +0.151 ns,
                hold +0.080 ns (ff); overflow 0
    5_route     0 violations after 40 minutes (7 threads); one violation stayed from the 10th to the
                26th iteration
    6_final     extracted: slow setup +0.040 ns, no failing endpoint; hold +0.014 ns (ff), +0.083 (tt),
                +0.294 (ss); 51% utilization

``signoff run --only slack,electrical,antenna`` on the final database, before the pending list was brought up to
date:

.. list-table::
   :header-rows: 1

   * - check
     - run r17
     - run r18
     - run r19
   * - setup at ss
     - +0.018 ns
     - -0.016 ns, 1 endpoint
     - +0.037 ns
   * - hold, worst of all modes and corners
     - -0.001 ns (output hold in shift at ff, 4 outputs)
     - +0.017 ns
     - +0.013 ns
   * - data slew at ss
     - 696 pins, worst 1.154 ns
     - 733 pins, worst 1.239 ns
     - 735 pins, worst 1.159 ns
   * - antenna
     - 37 nets
     - 46 nets
     - 35 nets

::

    FAIL  slack        48 of 49 items passed, 268 s
            fail pending/output_hold/shift/ff_n40C_1v95: nothing fails under the pending row
                 azurite_bdm:slack:output_hold/shift/ff_n40C_1v95: remove the row
    figures: period_ns=11.764 setup_slack_ns=0.036944 hold_slack_ns=0.013313

Every setup and hold check passes at every corner in both modes, so the output-hold row and the hold-buffer row
left the pending list. The slew pins are 39 more than in run r17 and the antenna nets 2 fewer.

With the pending list brought up to date, ``make signoff SIGNOFF_ARGS="--record -j 12"`` at ``da8649f``, in the
project's own checkout, gave ``SIGNOFF OPEN`` with 28 checks passed, lock, DRC, LVS, routing, slack, clocks and
IR (0.42%) among them, and only antenna (35 nets) and electrical (735 slew pins at ss, 60 at tt, none at ff) open,
each on its pending row (``runs/r19_signoff_excerpt.txt``). The worst output hold in shift at ff is +0.231 ns. The
project's own checks pass: the clock report (clk_core 3.430 ns of insertion and 0.459 ns of skew at ss), the
hold-buffer table (382 buffers, 0.45% of the standard-cell area, 22 of them ahead of output ports), the scan shift
simulation and the four-state reset simulation.

Run r19 is taken over run r17: it closes every timing check at the cost of 39 more slew pins.
