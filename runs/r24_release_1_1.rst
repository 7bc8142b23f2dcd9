Release 1.1
===========

This run is ``make signoff SIGNOFF_ARGS="--release -j 12"`` in a new clone of ``1936ad1`` with an empty ``build/``,
8 threads and 12 for detailed routing, as the Makefile and the backend settings fix them. While placement repair
ran, the clone was moved forward to ``7be1f33``, the release commit, which adds run r23's hand-off views,
hold-buffer table, ``runs/signoff.csv``, integration notes and README figures. That commit changes no input of any
stage: every stage key is the same at both commits, and the views, the pending list and the recorded figures are
read only by the sign-off run at the end. Nothing else ran through make in the clone, and the run was not stopped.

Stages
------

::

    synthesis to stitching   5 minutes
    placement repair         87 minutes; database bit-identical to run r23's
    tree stage               17 minutes; bit-identical to run r23's
    global route 1 to 3      59 minutes; the second and third sessions' databases bit-identical to run r23's
    detailed route           37 minutes; bit-identical to run r23's
    routed repair            56 minutes; bit-identical to run r23's
    final database and GDS   7 minutes; bit-identical to run r23's
    hand-off views           13 minutes
    sign-off run             48 minutes

The first global-route session's database differs from run r23's in bytes outside its instances, placements and
connections, as two runs of that session from one tree database did in run r20; the second session's database,
read from it, is bit-identical again.

Sign-off run
------------

``runs/r24_release_excerpt.txt``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  antenna      1 of 1 items passed, 207 s
    FAIL  electrical   17 of 19 items passed, 655 s
            fail slew/func/ss_100C_1v60: 101 pins over; worst clkbuf_4_6__f_clk_fwd_root_split_0/A 0.6724 ns
            fail slew/shift/ss_100C_1v60: 101 pins over
    PASS  slack        48 of 48 items passed, 701 s
    PASS  clocks       19 of 19 items passed, 934 s
    PASS  routing      6 of 6 items passed, 1148 s
    PASS  lvs          10 of 10 items passed, 1536 s
    PASS  drc          3 of 3 items passed, 2563 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL azurite_bdm (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

Under ``--release`` nothing may stay open, so the slew row of ``signoff/pending`` fails the run. Every other check
passes, among them the lock, the rebuilt views against the committed ones, and the record against run r23's
figures in ``runs/signoff.csv``. The figures are those of run r23: setup +0.175 ns at ss, hold +0.067 ns at ff.

The own checks of the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - ``SCAN SHIFT PASS``
   * - four-state reset
     - ``RESET FOUR-STATE PASS``
   * - lane idle check
     - ``LANE IDLE CHECK PASS``, the gate enable held at 1 fails 3 of 3 runs
   * - clock report
     - ``clock_report: PASS``, clk_core 3.478 ns at ss, skew 0.427 ns
   * - hold-buffer table
     - ``hold_buffers: PASS``, the table equal to the committed one

``make signoff`` ended with ``make signoff: failed: signoff``, the sign-off run's verdict.

What failed or was not checked
------------------------------

- Electrical fails on the 101 slew pins at ss (56 of them clock pins), so release 1.1 is not signed off.
- The tree stage has changed since (run r25c), and no clean build of that flow has been made.
