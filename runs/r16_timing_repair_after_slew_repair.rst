Timing repair after the slew repair
===================================

This run rebuilt the global route, detailed route and finish stages of run r15 from its clock tree database, at
commit ``9f179de`` (the hand-off views at ``d7f5432``). Synthesis, placement and the trees are those of run r15.

Cause
-----

The second global-route session of run r15 repaired slew and capacitance after the diodes and then placed diodes on
the nets that this changed, with no timing repair in between. Its own figures show what that cost::

    5_1 repair, run r15   start         setup -0.049 ns   hold +0.028 ns (ff)
                          after repair  setup -0.272 ns   hold +0.029 ns (ff), 568 slew pins

The buffers and larger drivers of ``repair_design`` took 0.22 ns of setup at ss. The sign-off run then found the
estimate-table read at -0.244 ns, ``sym_valid`` at -0.384 ns and two ``fwd_out`` outputs in shift at -0.010 ns of
hold at ff. The flow had seen the output hold at +0.029 ns, within the 0.04 ns by which extraction has come out worse
than the global routes on this path.

Fix
---

The second session now repairs setup (0.25 ns margin) and hold (0.08 ns margin, at all three corners) after the slew
repair and ahead of the diodes, and routes the changes again. Its hold buffers go into a record of their own
(``5_1_global_route_repair_hold.txt``), which the hold-buffer table reads with the other stages' records.

Tried first on run r15's database with the diodes, in a scratch folder, the session gave the same figures as the
run below.

Stage figures::

    5_1         as run r15 (the first session is unchanged)
    5_1 repair  515 slew pins; repair_design: 158 buffers, 172 pins left, setup -0.197 ns;
                repair_timing: setup +0.151 ns; 28 hold buffers, hold +0.080 ns (ff);
                669 antenna violations, 2,598 diodes in five rounds, 5 antenna nets;
                setup +0.093 ns, hold +0.065 ns (ff), 612 slew pins; overflow 0
    5_route     0 violations after 37 minutes (7 threads)
    6_final     extracted: slow setup -0.200 ns, 3 endpoints; hold +0.007 ns (ff), +0.071 (tt), +0.276 (ss);
                51% utilization

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 10"`` at ``d7f5432`` gave ``SIGNOFF FAIL`` with 28 checks passed. The slack
check failed on the setup miss and on the two pending rows under which nothing failed any more. With those rows and
the hold-buffer row taken out of ``signoff/pending``, ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 6"`` at
``c7d9675`` gave ``SIGNOFF OPEN`` with 27 checks passed and antenna, slack and electrical open, each only on its
pending row (``runs/r16_signoff_excerpt.txt``). The own checks of both runs pass.

.. list-table::
   :header-rows: 1

   * - check
     - run r15
     - run r16
   * - setup at ss
     - -0.244 ns, 8 endpoints
     - -0.202 ns, 3 endpoints (TNS -0.228 ns), ``read_entry_q`` to ``read_timing_q[3]``
   * - output setup at ss
     - -0.384 ns, ``sym_valid``
     - passes
   * - output hold in shift at ff
     - -0.010 ns, 2 outputs
     - passes; worst hold +0.007 ns at ff
   * - data slew
     - 909 pins at ss, worst 1.906 ns
     - 785 pins at ss (123 at tt, 7 at ff), worst 1.577 ns at a diode
   * - capacitance at ss
     - 1 pin, 180.2 fF against 137.3 fF
     - 1 pin, ``g_lane[0].u_farrow_lane/_20686_/Y``, 134.8 fF against 120.9 fF
   * - antenna
     - 41 nets
     - 45 nets
   * - clock report
     - passes, clk_core 3.456 ns, skew 0.507 ns
     - passes, clk_core 3.474 ns, skew 0.527 ns
   * - hold-buffer table
     - 305 buffers, fails on the negative hold slack
     - passes, 333 buffers, 3,337 um2, 0.40% of the standard-cell area

The scan shift and four-state reset simulations pass, and IR drop is 0.42% on VDD and 0.40% on VSS.

The setup miss that is left is the estimate-table read path alone. Its last 3.1 ns are a run of eleven single-fanout
wire buffers (``wire1691`` to ``wire1701``, clkbuf_1 and clkbuf_2 among them, about 40 um apart) that the placement
repair laid between the read mux and ``read_timing_q[3]``, 440 um north of it. No later ``repair_timing`` removed or
resized them.

Diodes and slew
---------------

The global routes of this run's second session carry 10,432 diodes. 327 nets carry ten or more, and the 456 nets of
300 to 400 um with three or more carry 5,974 of them, about 13 a net. The kit's antenna tables explain it: one
diode_2 (0.4347 um2 of diffusion) lifts the allowed side-area ratio of a gate from 400 to about 2,770, and each
further diode adds only about 170. A net that the first diode does not cover takes a cluster of them, spread over up
to 80 um around its gate, and each diode is a branch of the net.

Of the 1,051 pins that run r15's slew report at ss lists over the limit, 496 are diode pins, 74 clock-tree pins (the
long trunk, lane and SRAM-run nets and the clk_fwd root branches, 0.6 to 0.7 ns) and 481 other pins. Among
the other nets, several small gates drive loads that ``repair_timing`` had upsized after the last slew repair (a
nor2_1 into two nor2_8 inputs, 1.1 ns), and some routed nets are five times their half-perimeter (a net of 139 um
routed over 733 um, 171 fF).
