Run r28: clk_fwd root delay and tap-match removal
=================================================

Run r28 is ``make handoff`` at commit ``ddfde54``, which changes the tree stage only. Synthesis to placement
repair are run r27's databases. The ``clk_fwd`` root gets delay cells toward clk_core's median, as the ``clk_apb``
root does, to lift the ``fwd_out`` ranks that failed the port skew in shift in run r27. The tap match also takes
a delay out again where that delay made its tap later than the latest tap, because one such delay set clk_core's
insertion at 3.517 ns in run r27. The run reached the final GDS and its views. No whole sign-off run was made. The
clocks and electrical groups were run on the final database (``signoff run signoff/azurite_bdm.toml --only
clocks,electrical -j 3``, ``r28_clocks_excerpt.txt``), together with ``make clock-report``.

Stages
------

The tree stage delayed 92, 77, 39, 22, 12 and 1 taps in its rounds and took 2 delays out again. The latest tap's
mean arrival stayed at 14.797 ns in the stage's clock units, where run r27's had drifted to 14.826 ns. One
``clkdlybuf4s25_1`` took the ``clk_fwd`` root from 2.052 to 2.784 ns against clk_core's median of 3.407 ns at ss.
The stage ended at +0.058 ns of setup and +0.080 ns of hold at ff. The third global route session ended at
+0.240 ns with no overflow and no antenna net, and detailed routing left no violation.

The routed repair started at -0.365 ns extracted and reached +0.219 ns by its own estimate. The antenna rounds
that followed put 82 diodes on 36 nets and 3 on one more, and the extracted setup at the end of the stage was
-0.235 ns at one endpoint, the estimate table's read path to ``read_phase_q[2]``. The stage passes a slack below
zero that it has not made worse, so the database went on to the final stage::

    worst max slack at the slow corner -0.235 ns, -0.365 ns before the repair
    worst min slack at the fast corner 0.066 ns, 0.011 ns before the repair

Clocks
------

.. list-table::
   :header-rows: 1

   * - item
     - run r27
     - run r28
   * - port skew in shift at ss
     - 1.328 ns, fail
     - pass (the pending row has nothing left under it)
   * - clk_fwd insertion at ss
     - 1.952 ns
     - 2.702 ns
   * - clk_core insertion at ss
     - 3.517 ns, fail
     - 3.569 ns, fail (``sram_port1_address[9]``, leaves 0.812 ns)
   * - clk_smp insertion and skew at ss
     - 3.366 ns, 0.195 ns
     - 3.644 ns, fail, 0.481 ns (``u_rst_smp_sync/stage2_q``)
   * - clk_smp to clk_core at ss
     - 0.252 ns
     - 0.417 ns
   * - clock slew at tt
     - 191.99 ps, fail
     - 242.79 ps, fail, the same five registers
   * - pins over the slew limit at ss
     - 140
     - 133, worst 1.348 ns at ``antenna_split_363/A``, which is also over at tt (0.902 ns) and ff (0.621 ns)

The clk_fwd root delay did what it was for, and the port skew item passes. The tap-match removal did not lower
clk_core's insertion. The latest register is again behind lane tap ``clock_lane_0_0_5``, whose delay buffer stayed
in, because the placement estimate put that tap below the latest tap. Its one leaf spans 429 um (width plus
height) over five SRAM drivers, and it ends later and slower after routing than the estimate shows, which is also
the clock slew miss at tt. On the final database that leaf net carries 38 antenna diodes, against 10 in run r27,
and 0.240 pF against 0.189 pF at ss.

The clk_smp tree is the same as in run r27 (the root-delay loop printed the same offsets in both runs, and the
branch net below has the same pins at the same places), yet its skew grew from 0.195 to 0.481 ns. The cause is
the routing of one branch net, ``clknet_1_0__leaf_clk_smp_root``, which runs from the branch buffer at
(1,019, 1,370) um to six leaves in the west and to the leaf of the sample reset synchronizer at (1,450, 1,051) um
in the centre band. Its extracted wire capacitance is 0.383 pF against 0.209 pF in run r27, so the branch buffer
took 0.815 ns against 0.662 ns and the leaf after it 0.635 ns against 0.457 ns::

    run r27   9    0.267    0.413    0.662    2.858 ^ clkbuf_1_0__f_clk_smp_root/X (sky130_fd_sc_hd__clkbuf_16)
    run r28   9    0.440    0.669    0.815    3.007 ^ clkbuf_1_0__f_clk_smp_root/X (sky130_fd_sc_hd__clkbuf_16)

Outcome
-------

Run r28 is worse than run r27 on setup, on clk_core and clk_smp insertion and on the clock slew, so its views are
not committed and run r27 stays the design's result. The tree stage of the next run splits every leaf whose
registers span more than 300 um, the clk_core leaves included, ahead of the tap match. Eight leaves of the r28
tree stage's database span more than that, the widest being the 429 um one above. The setup lost to the antenna
rounds after the routed repair has no fix yet.
