Estimate table in a fence of its own
====================================

The estimate table's read path (``read_entry_q`` to ``read_timing_q`` and ``read_phase_q``) has been the worst
path at ss in every run since r14. This run tried three fences for ``u_estimate_table`` at placement, each on run
r20's scan database (``2_4_scan.odb``) with the global placement, stitching, detailed placement and repair stages
of the flow, in a scratch checkout at 4 threads. None of them is in the flow.

Cause
-----

In run r20's placement the table's 2,530 entry registers span x = 1,207 to 1,639 um and y = 427 to 1,428 um of the
middle fence, which runs the full height of the band. The read multiplexer's output reaches the read registers at
the top of that span through eleven wire buffers about 40 um apart (``wire1691`` to ``wire1701``), and the select
lines fan out through buffer trees over the same span. At placement the worst read path has +1.237 ns of slack at
ss, and the table holds 13,795 cells, 152,357 um2.

Attempts
--------

Each attempt gives the table a fence sized to its area at a fill of 0.55 (277,000 um2), inside the middle fence.

.. list-table::
   :header-rows: 1

   * - figure
     - run r20
     - A, slab across the middle
     - B, slab at the south end
     - C, square at the south centre
   * - entries span (um)
     - 430 by 1,000
     - not recorded
     - 1,000 by 260
     - 513 by 522
   * - setup at ss after ``repair_design``
     - -1.493 ns
     - -9.607 ns (farrow lane)
     - -1.109 ns
     - -1.261 ns
   * - setup at ss after repair
     - +0.116 ns
     - stopped
     - -0.062 ns (18 endpoints)
     - +0.041 ns
   * - read path slack at placement
     - +1.237 ns
     - not recorded
     - +1.666 ns
     - +2.930 ns

A slab across the middle of the band cut the other middle units into a north and a south box, and the farrow lane
fell on both sides of it. Along the south end the slab took the whole width of the middle fence, so the
multiplexer still spans 1,000 um, and the read path gained 0.43 ns while the block lost 0.18 ns after repair
elsewhere. The square held the entries within 513 by 522 um, and the read path gained 1.69 ns at placement, but the
block ended 0.075 ns lower after repair than without the fence, on paths that were not read. C is the shape to
take through the tree and the global routes next.

What was not checked
--------------------

None of the attempts went past placement repair, so their effect on the global routes, the clock tree and sign-off
is not known.
