Clean build from an empty build folder
======================================

This run is ``make signoff SIGNOFF_ARGS=--record`` in a new clone of ``c1d4a20`` with an empty ``build/``, 8 threads
and 12 for detailed routing, as the Makefile and the backend settings fix them. While placement repair ran, the
clone was moved forward to ``e229fa9``, so that every stage from the tree on ran with the routed repair's new slew
passes and buffers, the antenna stage's buffer round and the upsizing's name lookup. Neither commit changes an
input of synthesis or the placement stages. Two later commits (``701ceec``, the antenna stage's slack lookup, and
``1b64fe2``, which only changes how it prints its buffered gates) were pulled during the global routes and
detailed routing, before the routed repair's key was taken. The Makefile that make had read at the start lacks ``antenna_split.tcl`` in that
stage's key, which ``e229fa9`` added; the file is the same in every commit of the run.

Stages
------

::

    placement repair    100 minutes (70 in run r22): design area 3,103,773 um2, 50%
    tree stage          14 minutes; database bit-identical to run r22's 4_cts.odb
                        setup +0.088 ns at ss, hold +0.080 ns (ff); exit checks passed
    global route 1      repair_design: 210 slew pins; setup +0.065 ns, hold +0.075 ns (ff); diodes: 7 antenna nets
    global route 2      19 drivers upsized; antenna split: 966 nets buffered at their gates, 8,017 diodes removed;
                        setup +0.234 ns, 208 slew pins
    global route 3      0 antenna nets after the last diodes; setup +0.234 ns, hold +0.084 ns (ff), +0.180 ns (tt);
                        169 slew pins; overflow 0; design area 3,181,841 um2; exit checks passed
    detailed route      12 threads: 0 violations; exit checks passed
    routed repair       extracted at the start: setup -0.142 ns (1 endpoint), hold +0.020 ns (ff)
                        upsizing before the setup repair: 55 drivers; after it: 22, 10 and 1
                        30 gates buffered; 62 hold cells; 92 cells added, 124 resized, 16 moved, 0 clock
                        cells changed; 69 slew pins by the flow's estimate (249 in r22)
                        routing of what changed: 0 violations
                        antenna: 32 nets on the routed wires; rounds of 88, 12 and 11 diodes: 3 nets, three
                        flops' scan inputs (u_capture/om_word_data\[5\], row_write_data\[69\],
                        admit_blocks\[5\]); 3 buffers: 0 nets; 0 routing violations, 0 unwired nets
                        stage end, extracted: setup +0.177 ns, hold +0.066 ns (ff), +0.168 ns (tt),
                        +0.415 ns (ss); 101 slew pins (flow constraints, 273 in r22); 0 partly extracted
                        drivers

The three global-route sessions and detailed routing were also run by hand on run r22's tree database, at the
same thread counts, while this build ran (run r22e). Their logs equal this build's but for the router's
run-time line, their hold records are identical, and the routed databases are bit-identical.

The finish stage wrote the final database and GDS, make wrote the hand-off views, and the sign-off run of
``make signoff`` began.

Sign-off and clock report
-------------------------

While make wrote the views, a sign-off run with ``--only antenna,electrical,slack,clocks,routing,parasitics`` and
its own output folder was started on the final database (``runs/r23_signoff_excerpt.txt``)::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row azurite_bdm:antenna: remove the row
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 101 pins over; worst clkbuf_4_6__f_clk_fwd_root_split_0/A 0.6724 ns
            fail slew/shift/ss_100C_1v60: 101 pins over
    PASS  slack        48 of 48 items passed

The antenna check itself passes: no net breaks a rule, and the only failing item is the pending row, which this
run removes. At tt no pin is over the slew limit (13 in run r22). Of the 101 pins at ss, 56 are clock pins of the
clk_fwd root's second level and the lane runs, and 13 are diode pins.

The clock report's script on the same database passes every clock, corner and mode::

    func   ss     clk_core                       3.478     0.427  pass
    func   ss     clk_smp                        3.275     0.154  pass
    func   ss     clk_fwd                        2.605     0.437  pass
    func   ss     clk_apb                        3.101     0.185  pass
    func   ss     clk_smp-clk_core                   -     0.280  pass
    ss     clk_core     0.505   2.031   0.941  over mux, leaves u_result_fifo/storage_q[3][48]$_DFFE_PP_/CLK

Sign-off run, taken up after the stop
--------------------------------------

The run was stopped during the sign-off run at the end of ``make signoff``. It was taken up in the same clone,
moved forward to ``1936ad1`` (pending list, run records and documents only), with the commands of the
``signoff`` recipe run one by one rather than through make: make would have redone the routed repair, because its
key, written by the Makefile of ``c1d4a20``, lacks ``antenna_split.tcl``. The commands were ``check-views``'s
read-back (``check_views: PASS``, every arc within the tolerance), ``make handoff``'s copy of the text views into
``handoff/``, ``signoff run signoff/azurite_bdm.toml --out build/signoff/azurite_bdm --record -j 6`` and then the
project's own checks with the Makefile's arguments. The sign-off run (``runs/r23_signoff_excerpt.txt``)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  antenna      1 of 1 items passed, 564 s
    OPEN  electrical   17 of 19 items passed, 832 s
            fail slew/func/ss_100C_1v60: 101 pins over; worst clkbuf_4_6__f_clk_fwd_root_split_0/A 0.6724 ns
    PASS  slack        48 of 48 items passed, 838 s
    PASS  clocks       19 of 19 items passed, 1181 s
    PASS  routing      6 of 6 items passed, 1303 s
    PASS  lvs          10 of 10 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 2749 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN azurite_bdm (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, levels, faults, record

Setup is +0.175 ns at ss (estimate table ``read_entry_q`` to ``read_timing_q``), hold +0.067 ns at ff in both
modes, and the worst output hold +0.196 ns in shift at ff. The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - ``SCAN SHIFT PASS``, eight chains of 1,253 and 1,254 flops, three lockup latches on chain 0
   * - four-state reset
     - ``RESET FOUR-STATE PASS``
   * - lane idle check
     - ``LANE IDLE CHECK PASS``: 3 of 3 runs pass on the design, 0 of 3 with the gate enable held at 1
   * - clock report
     - ``clock_report: PASS``, clk_core 3.478 ns at ss
   * - hold-buffer table
     - ``hold_buffers: PASS``, 358 buffers, 3,587 um2, 0.426% of the cell area

The hand-off views, ``runs/signoff.csv`` and ``doc/hold_buffers.rst`` of this database are committed.

What failed or was not checked
------------------------------

- The sign-off run and the own checks were not run through make but by their commands, as above.
- The lock was not compared in this run, since no locked copy stands beside the clone; CI compares it on every
  landing.
- The Makefile that make read at the start is that of ``c1d4a20``; the routed repair's key therefore lacks
  ``antenna_split.tcl``, whose content is the same in every commit of the run.
- 101 slew pins at ss are left, so electrical stays open.
