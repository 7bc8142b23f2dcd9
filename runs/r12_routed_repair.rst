Repair on the routed database
=============================

This run took the routed database of run r11 (``5_route.odb``, commit ``3f58f3e``) through the repair stage on the
routed database and its routing and antenna stages, in several attempts, and ran sign-off on one result. None of
the results replaces the r11 database: the final database of the chain is still built from ``5_route.odb``, and
the release figures stand.

Edits of the stage
------------------

The repair stage (``flow/scripts/eco.tcl``) now makes these edits before it repairs timing, each at the cause that
the r11 sign-off run showed.

.. list-table::
   :header-rows: 1

   * - edit
     - cause in run r11
     - what the stage did on the r11 database
   * - buffers and inverters fed by a tie cell become tie cells, and every tie output gets a tie cell beside each
       load (``repair_tie_fanout``)
     - one tie cell drove 32 SRAM drivers across the die (1.29 ns of slew), and inverters behind the tied bank
       enables ran 730 um at 1.85 ns; ``repair_design`` leaves nets that the timer holds constant
     - 243 cells folded, 184 tie cells added
   * - a clkbuf_8 below the ``scan_clk`` pin
     - ``buffer_ports`` leaves clock inputs alone
     - inserted
   * - a clkbuf_8 beside each group of leaf registers more than 450 um from their leaf buffer
     - 212 clock pins over 150 ps at tt, all on 25 leaf nets with a register 535 um or more from the driver
     - 34 buffers on those 25 nets
   * - one feed buffer beside the mux for each group of SRAM branch buffers
     - one feed buffer drove ten branch buffers up to 1.8 mm away, 1.5 ns of slew at their inputs at ss
     - 7 runs
   * - clkdlybuf4s50_2 cells at the clk_apb root until its latest register is within 0.5 ns of clk_core's median
     - scan_clk port skew in shift 1.384 ns against 1.2 ns, from the short clk_apb tree
     - one cell, clk_apb latest register from 1.928 to 2.867 ns at ss
   * - resizing of every driver of a net over the slew limit, setup repair, hold repair at all three corners
     - 703 slew pins and -0.015 ns of setup at ss
     - see the attempts below

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what was done
     - outcome
   * - 1
     - ``repair_design`` with a 20% slew margin, routing in a session on a DEF of the block, wires copied back
     - 0 routing violations after 11 minutes of detailed routing; the antenna round's routing then stopped with
       DRT-0206 (connectivity break) on trunk nets whose wires the copy had changed
   * - 2
     - as 1 with the tree edits, routing and antenna rounds both in the DEF session, written from there
     - 0 routing violations, 105 antenna nets taken to 1 in two rounds; the repair of the antenna round first
       stopped with GRT-0183 until the non-default rules were taken off. The database from the DEF had lost the
       module hierarchy (0 of 49 module instances), so spef names no longer resolved (STA-1648)
   * - 3
     - as 2, with the SRAM feed split, and routing in a fresh session from the repaired ``.odb``
     - 0 routing violations, 0 antenna nets. Extracted: setup -1.738 ns, hold -0.161 ns at ff, 806 slew pins at
       ss. Sign-off run on it, see below
   * - 4
     - as 3, with placement estimates beside the extracted parasitics
     - stopped at the first edit with EST-0104
   * - 5
     - as 3, with resizing in place of ``repair_design``
     - repair: setup +0.024 ns and hold +0.080 ns at ff before routing, 445 slew pins on the parasitics then known;
       routed with 0 violations, and 148 clock drivers only partly extracted (see below), so the antenna rounds
       were not run
   * - 6
     - routing of attempt 5's repaired database on the guides kept in the database, without the guide file
     - 0 routing violations, 148 clock drivers only partly extracted
   * - 7
     - routing of attempt 5's repaired database with the 475 nets that carry a rule held as special wires
     - the router stopped with DRT-0053

The new long-wire buffers of ``repair_design`` in attempt 3 had no extracted parasitics, so the repair timed their
nets through wire load models (EST-0027) and judged them short. Routed, they reached 3 to 4.7 ns of slew, and the
worst setup path ran through one of them (``wire676``, buf_2 into 0.268 pF, 1.59 ns).

Sign-off run on attempt 3
-------------------------

``signoff run`` with all checks but lock and rebuilt, on the final database built from attempt 3 (``--only``, so
no sign-off).

.. list-table::
   :header-rows: 1

   * - check
     - run r11
     - attempt 3
   * - clock pins over 150 ps at tt
     - 212 of 10,057, worst 724 ps
     - 10 of 10,057, worst 238.5 ps
   * - scan_clk port skew in shift at ss
     - 1.384 ns (limit 1.2)
     - passes
   * - port buffers
     - scan_clk unbuffered
     - passes
   * - antenna
     - 51 nets
     - 0 nets
   * - setup at ss
     - -0.015 ns, 2 endpoints
     - -1.741 ns, 35 endpoints
   * - hold
     - passes
     - -0.348 ns at ss, 12 to 40 endpoints per corner
   * - data slew at ss
     - 703 pins, worst 2.151 ns
     - 806 pins, worst 4.708 ns
   * - routing, LVS, DRC
     - pass
     - 132 clock nets in two pieces, 197 met3 and 103 met4 minimum-area and 92 met3 spacing violations, all on
       clock nets with the trunk or root rule

::

    FAIL  routing      fail opens: 132 of 82145 signal nets open: clock_tap_delay10482 (clock_lane_1_0_1/X on
          li1 at 1727.460 611.370 um does not reach clock_tap_delay10490/A), ...
    FAIL  lvs          fail opens: 132 opens: clock_trunk_0_net is in 2 pieces, ...
    FAIL  clocks       fail slew/func/tt_025C_1v80: 238.53 ps (at most 150), ...; 10 of 10057 pins over
    PASS  antenna      (the pending row fails, since nothing fails under it)

Open
----

The routing of the repaired block breaks clock nets that carry the trunk's double-width rule or the tree builder's
root rule. A probe that extracted the routed database of attempt 3 before its antenna rounds found 147 drivers
only partly extracted, against none on the r11 database, so the detailed router does it, not the antenna rounds.
Putting the tree builder's rules back on the final database of attempt 3 before extraction left the 132, and
routing attempt 5's repaired database on the guides kept in the database, in place of the guide file that the
repair session writes, left 148 as well. Among the nets broken are the clk_apb and clk_fwd root
nets and the first trunk net, which no edit touched. Holding the 475 nets with a rule out of the router as special
wires, in the session that reads the repaired ``.odb``, stopped the router at once with DRT-0053
(``updateGCWorker cannot find frNet``); holding every clock net in a DEF session left 26 violations in run r08.
That version is not kept. The next attempts are to hold only the nets with a rule in a DEF session and copy back
only the nets that the router changed, or to rebuild the trees' rules on the nets that the router left in two
pieces. Until the stage keeps those nets whole it stays out of
the chain. The tree edits, the tie cells and the antenna rounds did what they were meant to on attempt 3.

Not run: the antenna rounds and extraction of attempt 5, sign-off on attempts 1, 2 and 5, and the hand-off views of any attempt.
