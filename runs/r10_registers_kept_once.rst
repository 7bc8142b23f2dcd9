Registers kept once in the RTL
==============================

This run rebuilt the block from synthesis with the RTL change of commit ``17e774f`` and the floorplan of run r09. The
change removes registers that the RTL held twice or held constant, which synthesis had merged or dropped, so that the
``rtl`` check could not pair them (design review C-2). Placement used the repair stage of that commit, which has no
port buffers yet; the backend stages ran with the scripts of commit ``d547612``.

Synthesis gave 68,577 cells (2,818,721 um2 with the SRAMs), against 68,881 for r08 and r09. The ``rtl`` check of
``signoff run`` on the synthesized netlist passed every item::

    registers pass 10040 of 10040 registers' next states proved equal to the RTL
    macros pass 472 of 472 macro inputs proved equal to the RTL

The die is 2,984.48 x 2,135.20 um. Flow timing by stage, from the stage logs::

    3_4_repair      slow setup +0.058 ns; hold +0.121 (ff); 68 hold cells
    4_cts           slow setup +0.062 ns; hold +0.072 (ff); 346 hold cells
    5_1 first route overflow 0; slow setup -0.620 ns, 47 endpoints
    5_1 repair      1,927 slew violations, 230 buffers; 55 hold cells
    5_1 final       slow setup +0.062 ns; hold +0.055 (ff), +0.125 (tt), +0.339 (ss); 6 antenna nets

Detailed routing (7 threads, 34 minutes) ended with no violation, and the finish stage's own extraction gave
slow setup -0.281 ns (3 endpoints) and hold +0.015 (ff), +0.100 (tt), +0.356 ns (ss). The antenna rounds on the
routed wires were not run. A sign-off run of the checks that read the routed database (rtl, equiv, crossings,
routing, antenna, parasitics, slack, clocks, electrical and ir, in ``/var/cache`` outside the repository) gave:

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r10
   * - rtl
     - 1,404 registers and 6 csb0 differ
     - pass
   * - crossings
     - 1 unlisted crossing from the merged Gray bit
     - pass
   * - setup at ss
     - -0.071 ns, 8 endpoints
     - -0.280 ns, 6 endpoints (TNS -0.598 ns), ``u_estimate_table`` ``window_first_q`` to ``read_phase_q``
   * - hold
     - pass
     - pass
   * - routing, parasitics, ir
     - pass
     - pass
   * - antenna
     - 45 nets
     - 62 nets
   * - data slew at ss
     - 714 pins
     - 819 pins, worst 2.056 ns
   * - clock pin slew at tt
     - 4,391 pins, worst 729 ps
     - 4,164 pins, worst 569 ps
   * - port skew in shift
     - 1.477 ns
     - 1.461 ns
   * - port buffers
     - 33 ports
     - 32 ports

The setup miss of r10 lies in the estimate table's read path, where the window's first entry selects one of 64
entries through a mux tree that 15 wire buffers stretch across the table's area; it had +0.062 ns on global routes
and lost 0.34 ns in detailed routing. DRC, LVS, gate simulation and the bench on this database were not run, and
no views were written from it.
