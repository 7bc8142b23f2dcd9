Tree edits before routing
=========================

This run rebuilt the clock tree, routing and finish stages on the repaired placement of run r11 (the placement
stages are unchanged), with the edits that the routed repair stage of run r12 made on a routed database now made
by the clock tree stage before routing. Its flow is commit ``afd0dbc``. The database is not taken: it passes the
shift port skew and port buffer checks and cuts the clock pins over 150 ps from 212 to 10, but clk_core's
insertion delay, its skew and setup at ss are all worse than in run r11, so the chain goes back to run r11's tree
and global route stages. Its sign-off run was made in a scratch checkout of ``afd0dbc``, so the ``lock`` check
had no lock to compare and ``rebuilt`` compared the committed hand-off views of run r11 with this run's.

Cause
-----

Run r12 showed that the tree edits cure the clock slew, the shift port skew and the scan_clk port buffer, but the
router broke clock nets with the trunk and root rules whenever it routed the block again. Edits that need no new
routing of a routed block avoid that, so they move into the clock tree stage, and the one routing of the block
lays every net once.

Fix
---

.. list-table::
   :header-rows: 1

   * - edit
     - where run r13 made it
     - what it did in this run
   * - buffers and inverters fed by a tie cell become tie cells, and every tie output gets a tie cell beside
       each load
     - start of the clock tree stage
     - 243 cells folded, 189 unloaded ties removed, 151 ties added
   * - one feed buffer beside the mux for each run of SRAM branch buffers
     - trunk build (``clock_trunk.tcl``)
     - 10 branches on 7 feeds
   * - a clkbuf_8 beside each group of leaf registers more than 450 um from its leaf buffer
     - trunk build, after the taps and SRAM branches are matched
     - 34 buffers on 25 of 729 leaf nets
   * - a clkbuf_8 below the ``scan_clk`` pin
     - clock tree stage, after the trunk
     - inserted
   * - clkdlybuf4s50_2 cells at the clk_apb root until its latest register is within 0.5 ns of clk_core's median
     - clock tree stage, after the clk_smp root delay
     - one cell, latest clk_apb register from 2.201 to 3.133 ns at ss in placement estimates (clk_core median
       3.561 ns)
   * - drivers that ``repair_design`` leaves over the slew limit take a larger size (up to 8)
     - global route stage
     - 14 drivers upsized; 196 pins over the limit on the global routes after the repair, from 1,592

Two placements of these edits were tried and not kept. With the far-leaf buffers ahead of the tap matching, the
latest tap came 0.54 ns later at ss in placement estimates (15.333 against 14.796 ns) and every other tap was
delayed to it. A delay cell beside the clk_apb mux drove the whole root run (0.164 pF, 1.33 ns of slew) and added
1.7 ns, which put clk_apb at 4.05 ns at ss; beside the tree's first buffer it adds 0.93 ns.

A wider slew margin for the global route stage's ``repair_design`` was also measured and not kept. On the r11
routed database, the extracted slew of the 702 pins that sign-off found over the limit was a median of 1.32 and a
tenth of them over 2.5 times their slew on the global routes. But on this run's tree database, 1,512 pins are over
0.5 ns on the global routes, 5,430 over 0.45 ns (the 10% margin), 14,390 over 0.4 ns, 29,697 over 0.35 ns and
58,467 over 0.3 ns. A run with a 40% margin was stopped after 50 minutes inside ``repair_design``.

Stage figures::

    4_cts       slow setup +0.023 ns; hold +0.071 (ff), +0.107 (tt), +0.221 (ss)
    5_1 first   overflow 0; slow setup -0.646 ns, 68 endpoints
    5_1 repair  1,592 slew pins, 1,840 violations found, 1,679 resized, 225 buffers; 196 left
    5_1 final   slow setup +0.196 ns; hold +0.069 (ff); 3,131 diodes, 6 antenna nets; overflow 0
    5_route     0 violations after 27 minutes of detailed routing (8 threads)
    6_final     extracted: slow setup -0.239 ns, 3 endpoints (TNS -0.366 ns); hold +0.010 (ff),
                +0.073 (tt), +0.276 ns (ss); design area 3,152,372 um2, 50%

Antenna rounds on the routed wires
----------------------------------

Three versions of an antenna stage on the routed database of run r11 were run, each in a session of its own from
``5_route.odb``, with extraction and a count of partly extracted drivers at the end.

.. list-table::
   :header-rows: 1

   * - version
     - antenna nets
     - routing violations
     - partly extracted drivers
   * - ``repair_antennas`` with the rules taken off every net, two rounds
     - 51 to 1
     - 0
     - 109
   * - as above, with the nets that carry a rule put back on it and stripped of their wires before each routing
     - 51 to 5 after one round
     - 0
     - 317
   * - a diode beside each gate that ``check_antennas`` reports, every other cell locked, only those nets stripped
       of their wires; two rounds
     - 51 to 8
     - 0
     - 189

The third version leaves every clock net alone, yet the router still breaks them. In the DEF of the first
version's result, compared with run r11's, one broken net (``clknet_1_1__leaf_clk_apb_root``) has every segment
marked ``TAPER`` (drawn to the default rule), and a few short pieces near one of its loads were laid again in new
places. This suggests that the router takes the routed wires of a net with a non-default rule as default-rule
wires when it starts from a routed database. The antenna stage (``make antenna``, the third version) therefore
stays out of the chain, as does the routed repair stage.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 12"`` on the final database (``runs/r13_signoff_excerpt.txt``) gave
``SIGNOFF FAIL`` with 24 checks passed, among them routing, LVS, DRC, IR, the RTL proof, gate simulation and hold
at every corner in both modes. The project's own checks gave scan shift PASS, four-state reset PASS, hold-buffer
table PASS (346 buffers, 0.428% of the cell area) and clock report FAIL.

.. list-table::
   :header-rows: 1

   * - item
     - run r11
     - run r13
   * - clk_core insertion at ss (mux, trunk, leaves)
     - 3.582 ns (0.501, 1.679, 1.403)
     - 3.971 ns (0.604, 1.669, 1.698)
   * - clk_core skew at ss
     - 0.688 ns
     - 0.909 ns
   * - clk_apb insertion at ss
     - 1.928 ns
     - 2.922 ns
   * - clock pins over 150 ps at tt
     - 212 of 10,057, worst 724 ps
     - 10 of 10,057, worst 231.3 ps
   * - scan_clk port skew in shift at ss
     - 1.384 ns (limit 1.2)
     - passes
   * - port buffers
     - scan_clk unbuffered
     - passes
   * - setup at ss
     - -0.015 ns, 2 endpoints
     - -0.239 ns, 3 endpoints (TNS -0.366 ns)
   * - hold, worst
     - +0.008 ns (ff, shift)
     - +0.017 ns (ff)
   * - data slew at ss
     - 703 pins, worst 2.151 ns
     - 424 pins, worst 1.578 ns
   * - capacitance at ss
     - passes
     - 1 pin, 48 fF against 44.87 fF
   * - antenna
     - 51 nets
     - 53 nets
   * - routing, LVS, DRC
     - pass
     - pass

The latest clk_core register is the same lane read-capture register in both runs
(``port1_read_q[116]`` of lane 0). In run r13 its leaf net got a far-leaf buffer, which adds a stage to its path
(leaves 1.403 to 1.698 ns), and the seven feed buffers on the mux output slowed the mux (0.501 to 0.604 ns). The
worst setup path is the one of run r11, ``window_first_q`` to ``read_phase_q`` in the estimate table, now with
its launch register 0.41 ns later than its capture register and 15 repair buffers along it. The worst slew pin is
a farrow lane net with two diodes, which is also the one capacitance miss.

Next
----

The scan_clk port buffer, the clk_apb delay cell, tie folding and upsizing on the global routes do not touch
clk_core's tree, so the next run keeps them and leaves out the SRAM feed buffers and the far-leaf buffers. A far
leaf group then needs a branch of its own from the tap net, at the depth of the other leaves, rather than a
buffer below its leaf.

Not run
-------

The hand-off views of this run were written and read back (``make handoff``, all arcs within the tolerance) but
not committed. The release bars (``--release``) were not run on it. No run of an antenna stage on this run's own
routed database was made.
