Run r29: spread clk_core leaves split
=====================================

Run r29 is ``make handoff`` at commit ``68e7a2c``. Its tree stage splits every leaf whose registers span more
than 300 um (width plus height), the leaves under the clk_core taps included, ahead of the tap match. The aim was
the lane leaf ``clknet_1_0__leaf_clock_lane_0_0_5``, which held clk_core's latest register and the clock slew miss
at tt in runs r27 and r28. Synthesis to placement repair are run r27's databases, and the rest of the tree stage
is run r28's. The run reached the final GDS and its views. No whole sign-off run was made, because the clock
report on the final database already showed it worse than run r27. The clocks and electrical groups were run on
it (``signoff run signoff/azurite_bdm.toml --only clocks,electrical -j 8``, ``r29_clocks_excerpt.txt``).

Stages
------

The tree stage moved 11 leaf buffers to the centre of their registers and added 8 leaf copies (none in run r28).
By its placement estimate 77 clock pins were over the slew limit at ss, against 60 in run r28, all on the lane
runs, and it ended at +0.058 ns of setup. The third global route session ended at +0.168 ns with no overflow and
no antenna net, and detailed routing left no violation. The routed repair took extracted setup from -0.210 ns to
+0.245 ns, and its three antenna rounds (65, 7 and 2 diodes) left it there::

    worst max slack at the slow corner 0.245 ns, -0.210 ns before the repair
    worst min slack at the fast corner 0.068 ns, 0.031 ns before the repair
    pins over the slew limit, extracted: 217

The final database is 3,207,404 um2 with no routing violation and no antenna net.

Clocks
------

``make clock-report`` on the final database (``r29_clock_report_excerpt.txt``)::

    func   ss     clk_core                       3.915     0.934  FAIL
    func   ss     clk_smp                        3.501     0.328  FAIL
    ss     clk_core     0.525   2.223   1.167  over mux, leaves u_replay_control/sram_port1_address[9]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - item at ss
     - run r27
     - run r28
     - run r29
   * - clk_core insertion and skew
     - 3.517 ns, 0.454 ns
     - 3.569 ns, 0.588 ns
     - 3.915 ns, 0.934 ns
   * - clk_smp insertion
     - 3.366 ns
     - 3.644 ns
     - 3.501 ns
   * - clk_smp to clk_core
     - 0.252 ns
     - 0.417 ns
     - 0.291 ns
   * - antenna diodes on clock nets
     - 250 on 81 nets
     - 217 on 98 nets
     - 191 on 70 nets
   * - diodes on ``clknet_1_0__leaf_clock_lane_0_0_5``
     - 10
     - 38
     - 42

Sign-off's clocks group passes the port skew in shift, as in run r28, and fails the clock slew at tt with
423.36 ps at ``sram_port1_address[9]`` (3 of 10,073 pins over, 191.99 ps in run r27). Electrical is open on 217
pins at ss, none at tt or ff, the worst at 0.867 ns in the estimate table.

The split did not shorten the leaf that matters. Its registers formed two groups, the two lane registers in one
and the three SRAM address drivers, 195 um apart north to south, in the other, and the leaf buffer stayed with the
second group. On the final database that leaf drives 46 pins, 42 of them antenna diodes of the global route
stage, with 0.303 pF at ss, 0.644 ns of slew at ``sram_port1_address[9]`` and 0.227 ns of wire delay to it::

    46    0.303    0.444    0.477   15.077 ^ clkbuf_1_0__f_clock_lane_0_0_5/X (sky130_fd_sc_hd__clkbuf_16)
                   0.644    0.227   15.305 ^ u_replay_control/sram_port1_address[9]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)

The diodes on clock nets come from the global route stage's antenna repair, which puts a diode beside every
gate of a net over the rule with a 50% margin. The clock leaves that run along the SRAM channels take many of
them, and the count on this one leaf has grown from run to run. The placement estimate of the tree stage sees
none of them, so the tap match cannot balance them.

Outcome
-------

Run r29 is worse than run r27 on clk_core's insertion and skew, so its views are not committed and run r27 stays
the design's result. The leaf split stays in the tree stage, but it does not fix this miss, and its effect on the
other seven spread leaves was not measured. The next change is in the global route stage: clock nets over the
antenna rule are to be repaired without a diode at each clock pin, for example by a jumper to a higher layer,
since the diodes load the leaves after the tree has been balanced.
