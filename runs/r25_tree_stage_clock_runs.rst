Tree stage: clk_fwd branches and the lane runs
==============================================

Of the 101 pins over the slew limit at ss in run r23, 56 are clock pins on two kinds of run. The clk_fwd reset
synchronizer and the lockup latch after the ranks on chain 0 belong to no fence and were placed mid-die, about
1.3 mm from both ranks. The tree builder fed them from the ranks' second level, so two second-level nets ran
from the north corners to the middle of the die and back (0.665 ns at ``clkbuf_2_1_0_clk_fwd_root/X``, 0.672 ns
at the copy that drives the synchronizer). The lane runs are the two runs of each lane gate, 1.4 to 1.7 mm from
the gate beside the clk_core mux to 8 to 15 ``clkbuf_16`` at the centre of each half of the lane's registers,
with 0.55 to 0.60 ns at the driver and 0.57 to 0.64 ns at the far end.

Every run below is the tree stage by hand on run r23's placement-repair database (bit-identical to the clean
builds'), 8 threads, judged by the stage's placement estimate at ss, which reads these runs 10 to 25% slower than
their extracted wires. The what-ifs were run on run r23's final database with the same estimate and its diodes
taken off the clock nets.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock input pins over 0.5 ns (estimate)
     - result
   * - r23
     - none
     - 72: 58 on the lane runs, 14 on clk_fwd
     - clk_fwd spread 0.453 ns
   * - r25a
     - lane gates drive four runs, split at the median, and the clk_fwd synchronizer below its mux
     - 44, lane runs up to 0.793 ns
     - worse: the quarter runs are no shorter, and the lanes' latest register moved from 0.026 ns before the
       trunk's latest to 0.040 ns after it
   * - r25b
     - the clk_fwd synchronizer and latch below their mux only
     - 69
     - the tree builder's clk_fwd root then drove eight second-level buffers across the die, 0.615 ns at its
       output
   * - r25c
     - the synchronizer and latch beside rank 1, and two clk_fwd branches: a buffer beside the mux for each
       rank, each with its own run and a repeater at its middle, and the leaves under the two taps
     - 58, all on the lane runs
     - no clk_fwd pin over the limit, clk_fwd spread 0.017 ns; setup +0.088 ns at ss, hold +0.080 ns at ff,
       exit checks passed; clk_core's tree delay unchanged
   * - what-if
     - a repeater at the middle of each lane run
     - lane runs under the limit
     - every lane register 0.21 ns later, which puts clk_core past its 3.5 ns insertion limit
   * - what-if
     - a second driver beside each lane run's driver, each taking half of the far buffers
     - lane runs at 0.615 ns
     - lane registers 0.01 to 0.04 ns earlier, but the runs stay over the limit, since their own wire is most
       of the load

The tree stage now prints the clock pins over the slew limit by its estimate. It is a report and not an exit
check, since the lane runs are still over::

    66 clock pins over the slew limit at ss by the placement estimate
      clock_lane_0_1_8/A 0.700

r25c's change is in the tree stage (``clock_trunk.tcl``). Its routed result is not known yet: the stages after
the tree were not run on it, and a clean build of it has not been made.

What failed or was not checked
------------------------------

- The lane runs stay over the limit. With run r22e's smaller far buffers (``clkbuf_8``, clk_core over its
  insertion limit), four different changes to them have now missed; a repeater fits only if the lane path gets
  0.2 ns faster elsewhere, in its leaf trees, which take 0.8 to 1.0 ns from the tap.
- The estimate's arrival at each clock mux output includes the ``scan_mode`` select path, which moved by 0.034 ns
  in r25c, so the arrivals were compared below the mux.
