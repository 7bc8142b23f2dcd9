First trunk and first detailed route
====================================

This run took the r05 placement through the first version of the placed clk_core trunk
(``flow/scripts/clock_trunk.tcl`` of commit ``53cd34a``), post-tree repair, global and detailed routing. It was
stopped after detailed routing, once the second trunk version (r07) had better figures, and is kept as a record.

Clock tree. The registers were split into 32 taps of 250 at equal depth under two first buffers beside the mux,
with the SRAM clock pins on branches of their own and the lane clock gates on a feed of their own. The project's
clock check with placement parasitics::

    func   ss     clk_core                       4.616     0.932  FAIL
    func   ss     clk_smp                        4.103     0.213  FAIL
    func   ss     clk_smp-clk_core                   -     0.379  pass
    func   tt     clk_core                       2.656     0.528  pass

Reading the tree's stage delays showed three causes. The placer had put all four clock muxes near the middle of
the die, about 1 mm below their pins, so each port drove a long run (about 0.9 ns at ss). One buffer drove every
run of a trunk level, which took 0.6 to 0.9 ns a level. The lane clock gates and their spread leaf trees were the
latest branch. r07 fixes all three.

Global route. The first pass set the double-width clock rule on 429 nets, because repair had built long signal
chains of clock buffers, and the router dropped the rule on congested ones (GRT-0273) and restarted its passes.
The rule now goes only on clock nets (186). The overflow then came to 381, 298 of it in tiles just inside the SRAM
outlines along their pin edges, where the router counts no capacity::

    met1            622000        184169           29.61%             1 /  0 / 100
    met2            717552        229148           31.93%             0 /  3 / 268
    Total          2592751        624922           24.10%             2 /  4 / 386

Antenna repair after global routing rerouted 19,193 nets incrementally at about 40 s a pass on that overflow and
had not finished after 22 passes, so it was moved after detailed routing. Detailed routing (8 threads) then ended
with no violation in about 30 minutes, and 680 nets with antenna violations. The repair round on the routed wires
stopped at first with GRT-0183 on a clock net's non-default rule; with the rule taken off, a round put in 3,458
diodes and left the router 73,386 violations to clear, and the run was stopped there.

Setup at global route was -0.61 ns at ss on the estimate table's phase registers, and the lockup-latch hop read
-1.07 ns until its bound was set to one clk_smp period, since the timer counts the latch's borrowing into the hop.
