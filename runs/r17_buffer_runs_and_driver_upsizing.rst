Buffer runs removed and drivers upsized after the diodes
=======================================================

This run rebuilt the clock tree (unchanged, the same database as run r16's), global route, detailed route and finish
stages at commit ``e04f929`` (the hand-off views at ``1be3385``). It adds two changes to run r16's global route.

Cause
-----

Run r16's only setup miss (-0.202 ns) was the estimate-table read path into ``read_timing_q[3]``, whose last 3.1 ns
were a run of eleven single-fanout wire buffers of the placement repair, clkbuf_1 and clkbuf_2 among them, about
40 um apart. No ``repair_timing`` on the global routes removed or resized them.

On the global routes of run r16, 612 pins were over the slew limit after the diodes. Among them were drivers that
were small for their nets, for example a nor2_1 before two nor2_8 inputs that the last timing repair had upsized.

Fix
---

* Before the first global route, runs of four or more single-fanout buffers on the paths within 1.5 ns of failing
  at ss (placement estimates) are removed, and the slew repair on the global routes buffers those nets again.
  ``remove_buffers`` given the instances in one argument found none of them and removed every buffer, and after a
  global route it stopped in the router's net removal (signal 11), so the stage removes them first, checks that
  every name resolves and that exactly that many cells went, and stops otherwise.
* At the end of the second session, each driver of a net over the slew limit takes the largest size of its type up
  to 8, which changes no net. A probe of this step on run r16's database (after a new global route) took the slew
  pins from 585 to 483, and the antenna nets on the global routes from 117 to 118.

A first version of this run broke wires at 300 um in place of 600 um on the global routes, so that one diode covers
a net. It was stopped after 25 minutes inside the first iteration of ``repair_design``.

Stage figures::

    5_1         48 buffers in runs removed (among them wire1691 to wire1701); 1,699 slew pins; repair_design:
                538 buffers in 851 nets, 187 pins left, setup -0.697 ns, repaired to +0.086 ns; 74 hold
                buffers; 7,485 diodes, 6 antenna nets; setup -0.050 ns
    5_1 repair  601 slew pins; repair_design: 176 buffers, 207 pins left; repair_timing: setup +0.094 ns;
                31 hold buffers, hold +0.080 ns (ff); 3,015 diodes, 7 antenna nets; 615 slew pins; 31 drivers
                upsized, 515 slew pins, 11 antenna nets; overflow 0
    5_route     0 violations after 32 minutes (7 threads)
    6_final     extracted: slow setup +0.020 ns, no failing endpoint; hold +0.016 ns (ff), +0.083 (tt),
                +0.303 (ss); 51% utilization

Sign-off
--------

``signoff run --only slack,electrical,antenna,clocks`` on the final database, in the run's own checkout and before
its pending list was brought up to date:

.. list-table::
   :header-rows: 1

   * - check
     - run r16
     - run r17
   * - setup at ss
     - -0.202 ns, 3 endpoints
     - passes
   * - output hold in shift at ff
     - passes
     - -0.001 ns on 4 of 144 outputs (``fwd_out[34]`` the worst)
   * - data slew
     - 785 pins at ss, 123 at tt, 7 at ff
     - 696 pins at ss, worst 1.154 ns at a diode; 68 at tt; none at ff
   * - capacitance at ss
     - 1 pin
     - passes
   * - antenna
     - 45 nets
     - 37 nets
   * - clocks
     - pass
     - pass

The output hold of the pass-through outputs in shift at ff is the one figure that got worse. The flow's worst hold
at ff was +0.080 ns on the global routes and +0.016 ns after its own extraction. Sign-off reads these outputs
against a register at scan_clk's mean arrival, and its worst hold at ff has come out 0.04 to 0.08 ns below the
flow's global-route figure in runs r15 to r17, so the 0.08 ns hold margin of the global route stage no longer
covers them.

With its pending list brought up to date, ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` at ``5064842``,
run in a second checkout of the project where the lock check does not apply, gave ``SIGNOFF OPEN`` with 26 checks
passed, DRC, LVS, routing and IR (0.42%) among them, and antenna, slack and electrical open, each only on its
pending row (``runs/r17_signoff_excerpt.txt``). ``signoff run --only lock,slack`` in the project's own checkout on
the same database then gave lock PASS and slack OPEN on its pending row. Setup is +0.018 ns at ss. The clock report passes (clk_core
3.429 ns, skew 0.461 ns at ss), and so do the scan shift and four-state reset simulations. The hold-buffer table
fails, as its check must while the output hold in shift is negative.

Run r17 is taken over run r16: it closes setup and the capacitance miss and has fewer slew pins and antenna nets, at
the cost of a 0.001 ns output hold miss on four pass-through outputs in shift at ff.
