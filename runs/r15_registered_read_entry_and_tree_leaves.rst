Registered read entry, compact lane taps and placed leaves
===========================================================

This run rebuilt the block from synthesis at commit ``a707eb4`` (the hand-off views at ``dd5ca48``). It takes the
tree stage edits of run r14 (tie folding, the ``scan_clk`` port buffer, the clk_apb root delay) and adds five
changes, each aimed at a miss of runs r11 and r14.

* RTL: the estimate table registers its read entry a cycle ahead. The add in front of the 64-entry read mux set
  the worst setup path on every routed run (``window_first_q`` to ``read_phase_q``, -0.015 ns in r11, -0.126 ns in
  r14, about 10 ns of logic and wire against the 8.5 ns stage budget). The bench passes all 12 runs, and a mutant of
  the new entry register fails all 12.
* Lane taps are split at the gaps between register groups (at most 300 um, at least 8 registers). Split at the
  median, one tap took read-capture registers at two SRAM edges 930 um apart, and the tree builder's leaves for it
  stood up to 670 um from their registers.
* The leaves of clk_fwd, clk_smp and clk_apb are set at the centre of their registers and split where those stand
  apart. The tree builder had left the pass-through ranks' leaf buffers 840 to 1,020 um from their registers.
* Each SRAM branch buffer has a run buffer of its own beside the feed, which had driven all ten branches (0.79 ns
  of slew at tt in run r14).
* On the global routes, ``repair_design`` breaks wires over 600 um, diodes are the only antenna repair, at a ratio
  margin of 50% instead of 30%, and a second session routes the block again with the diodes, repairs slew and
  capacitance once more and gives the changed nets their diodes. In one session, ``repair_design`` after
  ``repair_antennas`` stopped with EST-0104 (inconsistent parasitics state), also after a fresh global route.

Placement estimate of the new tree on run r11's placement, before the run (``CLOCK_REPORT_ESTIMATE``)::

    tree                      clk_core at ss        clock pins over 150 ps at tt
    run r14                   3.593 ns, skew 0.593  240, worst 585 ps
    lane gaps, leaves moved   3.469 ns, skew 0.470   28, worst 159 ps (one core leaf of 28 registers)

Stage figures::

    4_cts       243 tied buffers folded; 16 leaves of the other clocks moved, 2 leaf copies; latest tap mean
                14.838 ns; one clk_apb delay cell; slow setup +0.045 ns
    5_1         1,662 slew pins; repair_design with 600 um wires: 499 buffers in 840 nets, 197 pins left,
                setup -0.665 ns, repaired to -0.028 ns; 74 hold buffers; 7,834 diodes, 9 antenna nets;
                970 slew pins after the diodes
    5_1 repair  515 slew pins on a new global route; 158 buffers; 668 antenna violations on the changed routes,
                2,941 more diodes, 6 antenna nets; 568 slew pins; setup -0.272 ns; overflow 0
    5_route     0 violations after 32 minutes (7 threads)
    6_final     extracted: slow setup -0.368 ns, 14 endpoints; hold +0.003 ns (ff); 51% utilization

``scripts/clock_report.tcl`` on the final database passes at every corner in both modes. clk_core has 3.456 ns of
insertion at ss (mux 0.506, trunk 2.400, leaves 0.550) and 0.507 ns of skew, clk_smp to clk_core 0.286 ns, clk_fwd
2.552 ns and 0.425 ns. The trunk is 0.1 ns over its 2.3 ns budget, and the leaves 0.05 ns under theirs.

``signoff run --only slack,clocks,electrical,antenna,routing`` on the final database, then the full sign-off run
(``runs/r15_signoff_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - run r11
     - run r15
   * - setup at ss
     - -0.015 ns, 2 endpoints
     - -0.244 ns, 8 endpoints, ``read_entry_q`` to ``read_timing_q``
   * - output setup at ss
     - passes
     - -0.384 ns on ``sym_valid`` from ``u_rst_core_sync``
   * - output hold in shift at ff
     - passes
     - -0.010 ns, 2 of 144 outputs (``fwd_out``)
   * - clock pins over 150 ps at tt
     - 212, worst 724 ps
     - none
   * - scan_clk port skew in shift, port buffers
     - fail
     - pass
   * - data slew at ss
     - 703 pins, worst 2.151 ns
     - 909 pins, worst 1.906 ns
   * - capacitance at ss
     - passes
     - 1 pin (180.2 fF against 137.3 fF)
   * - antenna
     - 51 nets
     - 41 nets
   * - clock report
     - fails (3.582 ns, skew 0.688 ns)
     - passes (3.456 ns, skew 0.507 ns)

The full sign-off run (``make signoff`` at ``dd5ca48``) gave ``SIGNOFF FAIL`` with 26 checks passed, DRC (0
violations), LVS, IR (0.42%), gate simulation and the RTL proof among them. Of the project's own checks, the scan
shift simulation, the four-state reset simulation and the clock report pass, and the hold-buffer table (305
buffers, 0.36% of the standard-cell area) fails because the output hold in shift at ff is negative. With
``signoff/pending`` brought up to date afterwards, ``signoff run --only slack,clocks,electrical,antenna`` on the same
database shows clocks as passed and every other miss as open under its row.

The tree changes did what they were meant to: every clock check passes and the clock report passes with 44 ps of
insertion margin. The registered read entry did not close setup. The read mux's select fans out across the 64
entries, and the path to ``read_timing_q[3]`` now ends in a chain of eleven wire buffers (3.2 ns), since that
register stands far from the mux in this placement. The sync-to-output path of ``sym_valid`` crosses the die from
the core's reset synchronizer to the east port.

The diodes cost more than they gained. At a 50% margin the global router placed 7,834 diodes and 2,941 more after
the second repair, which changed routes and so created new violations. The slew pins on the global routes rose from
197 to 970 with the first diodes, and the antenna nets after detailed routing fell only from 51 to 41. The data
slew misses rose to 909 pins. Run r15b below separates the two changes.

Run r15b
--------

Run r15b took run r15's tree stage database and routed it with the antenna repair of run r14 (diodes and jumpers at
a 30% margin, in one session) and the 600 um wire limit, in a scratch checkout. Its final database was judged by
``signoff run --only slack,clocks,electrical,antenna`` alone.

.. list-table::
   :header-rows: 1

   * - check
     - run r15
     - run r15b
   * - setup at ss
     - -0.244 ns, 8 endpoints
     - -0.286 ns, 2 endpoints, the same path
   * - output setup at ss
     - -0.384 ns, ``sym_valid``
     - passes
   * - output hold in shift
     - -0.010 ns at ff, 2 outputs
     - -0.054 ns at ff (22 outputs) and -0.021 ns at tt, ``fwd_out``
   * - data slew at ss
     - 909 pins, worst 1.906 ns
     - 683 pins, worst 1.132 ns
   * - capacitance
     - 1 pin
     - passes
   * - antenna
     - 41 nets
     - 50 nets
   * - clocks
     - pass
     - pass

With fewer diodes, run r15b has 226 fewer slew pins and 9 more antenna nets. Neither routing closes setup on the
estimate-table read path, and neither closes the pass-through outputs' hold in shift. Run r15 stays the database
that ``make`` builds, since its misses are smaller on hold and antennas, and run r15b's settings are not committed.
