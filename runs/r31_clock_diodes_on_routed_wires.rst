Run r31: clock-net diodes set again on the routed wires
=======================================================

Run r31 is ``make handoff`` at commit ``d35ea50``. Its routed repair stage takes every diode off the clock nets,
routes those nets again with the repair, and leaves it to the antenna rounds on the routed wires to put back a
diode beside each gate that is still over the rule. Synthesis to placement are run r27's databases, and the tree
and global route stages are run r29's, whose inputs are unchanged at this commit. The whole sign-off run was
``make signoff SIGNOFF_ARGS="--record -j 12"`` on the final database (``r31_signoff_excerpt.txt``).

Cause
-----

In run r29 the lane leaf ``clknet_1_0__leaf_clock_lane_0_0_5`` carried 42 diodes for four gates. The global route
stage places diodes on its own routes with a 50% margin, and because each of its three sessions routes afresh, it
adds a batch in every session. ``check_antennas -verbose`` on run r29's routed wires gave that leaf's gates
side-area ratios of at most 1,724 (met2) and 747 (met3). One diode per island would cover both. The diode pins and
their stubs took the leaf to 0.253 pF of wire for gates 200 um apart.

Stages
------

The routed repair stage took 220 diodes off clock nets. Its timing repair came out as in run r29 (setup -0.210 ns
to +0.193 ns), since these nets are still timed on their old parasitics at that point. After routing, 58 nets were
over the rule, and the rounds went as follows::

    round 0: 102 diodes on 58 nets
    round 1: 9 diodes on 5 nets
    round 2: 6 diodes on 4 nets
    antenna violations after 3 rounds of repair: 3 nets
    antenna violations after the buffers: 2 nets
    worst max slack at the slow corner 0.263 ns, -0.210 ns before the repair
    worst min slack at the fast corner 0.060 ns, 0.031 ns before the repair
    pins over the slew limit, extracted: 160

The two nets that are left are clock nets. The buffer step skips them, since it handles signal nets only.

On the final database the clock nets carry 40 diodes on 27 nets, against 191 on 70 in run r29. The lane leaf has
4 diodes and 0.061 pF (0.303 pF in run r29).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run r27
     - run r29
     - run r31
   * - setup at ss (sign-off)
     - +0.226 ns
     - +0.245 ns (stage end)
     - +0.279 ns
   * - hold at ff (sign-off)
     - +0.033 ns
     - +0.068 ns (stage end)
     - +0.061 ns
   * - clk_core insertion at ss, skew
     - 3.517, 0.454 ns
     - 3.915, 0.934 ns
     - 3.524, 0.540 ns
   * - clk_smp insertion at ss
     - 3.366 ns
     - 3.501 ns
     - 3.385 ns
   * - clock slew at tt (sign-off clocks)
     - 191.99 ps
     - 423.36 ps
     - 147.18 ps, pass
   * - port skew in shift at ss
     - 1.328 ns
     - pass
     - 0.633 ns, pass
   * - pins over the 0.5 ns slew limit at ss
     - 140
     - 217
     - 160
   * - antenna nets (sign-off)
     - 0
     - 0 (stage end)
     - 2

The whole sign-off run ended in ``SIGNOFF FAIL`` with 27 checks passed. The clocks group failed only because its
two pending rows (port skew in shift and clock slew) no longer match a failing item, so those rows have been removed. A later run of the clocks and antenna groups alone
on the same database, with the rows removed (``signoff run signoff/azurite_bdm.toml --only clocks,antenna``),
passed clocks (19 of 19) and listed antenna as open.
Antenna fails on the two clock nets::

    fail nets: 2 nets break an antenna rule: clock_sram_delay11690 on met3 at clock_sram_delay11699/A (ratio
    3992.69, at most 3121.64), u_clk_apb_mux/clock_apb_delay11734 on met4 at u_clk_apb_mux/clock_apb_delay11743/A
    (ratio 3962.44, at most 3834.44)

Electrical is open on 160 pins at ss. The worst is 0.693 ns in the estimate table's smoothing, and none of them
is a clock-leaf diode. ``make clock-report`` still gives clk_core 3.524 ns at ss (mux 0.525, trunk 2.222,
leaves 0.777 ns) at the same register, ``u_replay_control/sram_port1_address[9]``. Its leaf is now light, so the
delay after the trunk now lies in the lane gate and its runs ahead of the leaf, and this has not been broken down
further. DRC, LVS, rebuilt, ir, slack, crossings, gatesim, coverage and mutants pass, and the scan shift,
four-state reset and lane idle checks pass.

Outcome
-------

Run r31 is the design's result. Its views, sign-off figures, hold-buffer table and layout picture are committed.
Against run r27 it passes both clock items of sign-off, and its flow is the committed flow. It leaves two antenna
nets, 20 more slew pins and 7 ps more insertion. The rounds were still lowering the count when they stopped at three
(58, 5, 4, 3), and a diode adds about 170 to a gate's allowed ratio, so each of the two gates needs about five more
diodes, or a larger buffer, as the antenna buffer step gives signal nets. Neither has been built.
