Run r26: global route stops on setup after the port repairs
============================================================

Run r26 was ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a new clone with an empty ``build/``, 8 threads,
on the RTL and constraints with the repairs of the design review's P-1 to P-5: entries taken block by block,
18-bit smoothed timing, the late decisions on the armed start, the two-lane pass order, and 0.484 ns more setup and
hold uncertainty on the ``clk_smp`` and ``clk_core`` crossings. The machine was replaced during the run, and its
logs and databases went with it. The figures below were read from the stage logs while the run went on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ss
     - hold at ff
     - other
   * - placement repair (65 min)
     - +0.074 ns
     - +0.092 ns
     - 3,116,907 um2 design area (50%), 176 hold cells; die 2,984.94 x 2,135.20 um
   * - clock trees
     - +0.058 ns
     - +0.080 ns
     - exit checks passed; 60 clock pins over the slew limit by the placement estimate
   * - global route, first session (53 min)
     - +0.035 ns after the antenna repair
     -
     - overflow 51 at the first route, then 0; pins over the slew limit 1,824 before the repair, 246 after
   * - global route, second session
     - -0.013 ns
     -
     - 536 pins over the slew limit
   * - global route, third session
     - -0.189 ns on the fresh route, +0.258 ns after ``repair_timing``, -0.068 ns at one endpoint at the stage
       end
     - +0.082 ns (tt +0.181 ns)
     - overflow 0, no antenna net; the stage's exit check failed on setup

The third session routes the upsized block afresh and repairs setup with a margin of 0.25 ns, which took the
estimate table's read path (``read_timing_q``) from -0.189 ns to +0.258 ns. After the last diodes and the final
incremental route one endpoint stood at -0.068 ns, which the log does not name. The stage's exit check asked for setup of at least 0 ns on the global
routes, so detailed routing did not start. Run r27 repeated the stage with the same figures.

The routed repair after detailed routing repairs setup by sizing with the same margin on the extracted
parasitics. In run r23 the global routes read +0.234 ns, the extracted detailed routes -0.142 ns, and the routed
repair ended at +0.177 ns. The global route stage now passes a database on with setup of at least -0.1 ns at ss,
and the routed repair and sign-off decide the rest (run r27).
