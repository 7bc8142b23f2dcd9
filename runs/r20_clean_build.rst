Clean build with staged inputs and exit checks
==============================================

This run is ``make signoff SIGNOFF_ARGS="--record"`` in a clone of commit ``540d27d`` with an empty ``build/``,
continued after the fixes below by pulling commits ``a646137`` and ``1d831a0`` into the clone and running the same
command again. A second build of ``540d27d`` in another checkout ran beside it to compare the stages. The build
stops at the global route stage's exit check with 6 antenna nets on the global routes, so no routed database, no
sign-off run and no hand-off views came from it.

Repeatability
-------------

The two builds of ``540d27d`` gave bit-identical databases (SHA-256) from synthesis through placement repair
(``1_synth`` to ``3_4_repair``). Their tree stages did not: the logs differ only in ``optimize_mirroring``::

    [INFO DPL-0020] Mirrored 32960 instances
    [INFO DPL-0020] Mirrored 32959 instances

and the databases differ only in the orientation of 17 clock delay buffers (``clock_sram_delay*``,
``clock_tap_delay*``). Every later stage then starts from another placement, which accounts for a build of the
same commit not rebuilding an earlier database. The tree stage no longer mirrors (``72654d8``). Without it, the
first setup repair's legalization left -0.009 ns at ss on the store enables of the symbol output FIFO, which the
new exit check stopped on, so the stage repairs setup once more after the hold repair (``1d831a0``). Two runs of
that tree stage from one placement gave bit-identical databases, with setup +0.057 ns at ss and hold +0.080 ns
(ff), +0.167 ns (tt) and +0.274 ns (ss).

The first and second global-route sessions, run a second time from the same tree database in a scratch checkout,
gave identical logs (timings aside), identical hold repair records and identical instances, masters, placements,
orientations and net connections, but databases that differ in bytes outside those, which were not traced.

After each pull, make ran again from the tree stage only, since only the keys of the tree and later stages had
changed (``inputs of stage 4_cts changed`` in the make log).

Global route stage
------------------

Stage figures of the clean build (1d831a0)::

    session 1   fresh route: setup -0.446 ns, 1,704 slew pins; repair_design: 191 pins left, setup -0.652 ns;
                repair_timing and 38 hold buffers: setup -0.034 ns, hold +0.081 ns (ff); 8 antenna nets
                after about 7,900 diodes; setup -0.058 ns
    session 2   route with the diodes: setup -0.116 ns, 333 slew pins; repair_design: 200 pins left; setup
                repair and 36 hold buffers: +0.119 ns; second setup repair: +0.229 ns; about 2,900 more
                diodes: 801 slew pins; 25 drivers upsized: 785 slew pins, 7 antenna nets
    session 3   route of the upsized block: setup +0.217 ns, hold +0.061 ns (ff); 9 hold buffers: +0.081 ns;
                diodes: 7 antenna nets; jumpers and diodes: 6 antenna nets; stage end: setup +0.026 ns,
                hold +0.082 ns (ff), 2,601 slew pins, overflow 0
                stage failed: 6 antenna nets on the global routes

The third session met its timing checks, but its two rounds of diodes after a fresh route of the whole block added
about 2,300 diodes, cut setup from +0.217 to +0.026 ns and took the pins over the slew limit from 785 to 2,601.
Jumpers served one net. The second build (the tree of ``540d27d``, mirrored) ended the same way: 2 antenna nets,
1,894 slew pins, setup +0.062 ns.

Diode clusters
--------------

On the second build's global routes at the end of the stage, 12,849 diodes stand on 3,135 nets, and the 361 nets
with ten or more diodes carry 8,244 of them. Of those 361 nets, 308 are data nets with one load, driven by a
repair buffer (310 of the drivers are ``buf_*``) over a median of 361 um (67 to 827 um), into a small gate:
``mux2_2`` data inputs (164), scan flop D pins (about 110) and ``buf_4`` inputs (11). Such a gate has 0.144 to
0.159 um2 of gate area, against 0.7425 um2 for ``buf_8`` and 1.485 um2 for ``buf_16``, so the same wire into a
``buf_8`` beside the load would have about a fifth of the ratio. Another 20 nets go to SRAM address pins and 14 are
clock nets (one SRAM clock branch carries 55 diodes). After the first session, 352 of the 601 slew pins on a fresh
route were diode pins.

A probe on the second build's first-session database was to take the diodes off the single-load data nets with
four or more and put a ``buf_8`` beside each load. It stopped with EST-0104 (inconsistent parasitics state) when
it read a load pin's slack, once after destroying diodes and once before any edit, and without the slack read it
ended on signal 8 in its edit loop. The split is therefore untested.

Routed repair without the trunk rule
------------------------------------

On the second build's database, which its global route stage had failed on 2 antenna nets, detailed routing (7
threads, 55 minutes) ended with no violation, and the routed repair stage of the chain ran on it::

    eco start     extracted: setup -0.609 ns (2 endpoints), hold +0.009 ns (ff), +0.073 (tt), +0.289 (ss)
    repair        55 drivers upsized; sizing and pin swaps only; 95 hold buffers; 0 clock cells changed,
                  0 clock nets among the 374 changed nets
    antenna       37 nets on the routed wires; rounds of 84, 20 and 9 diodes: 6 nets
    stage end     0 routing violations, 0 unwired nets, 0 partially unannotated drivers;
                  extracted: setup +0.241 ns, hold +0.072 ns (ff), +0.166 (tt), +0.427 (ss); 2,219 slew pins

Without the double-width rule the routing of the repair and of the diode rounds left every clock net whole, which
runs r12 and r13 could not reach with it. The rounds stop short of zero antenna nets, and the slew misses stay,
since their cause is in the global route stage.

What failed or was not checked
------------------------------

- The global route stage's exit check stops the build, so detailed routing, the routed repair, finish, the views
  and the sign-off run were not reached in the clean build, and none of their figures are from it.
- The routed stages ran only on the second build, by hand, from its failed global-route database (the tree
  of ``540d27d``, mirrored), so their figures are not a clean build's.
- The clock report was run only on the second build's final database (finish stage run by hand after the
  routed repair): it fails on clk_core at ss with 3.539 ns of insertion (mux 0.510, trunk 2.483, leaves
  0.546 ns) and 0.539 ns of skew, and passes every other clock, corner and mode. No sign-off run was made on
  that database.
