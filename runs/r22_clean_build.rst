Clean build through the final database
======================================

This run is ``make final`` in the checkout of run r20 (``1d831a0``, built from an empty ``build/``), after pulling
commits up to ``398b694``. Synthesis and the placement stages kept their databases, since their inputs did not
change, and make ran again from the tree stage on. It is the first build of the flow that passed every stage's exit
checks to the final database.

One step was by hand. The make run at ``2f60d40`` stopped in the second global-route session with DRT-9419 (fixed by
``398b694``). Between its start and that stop, ``9e755a6`` had added ``antenna_buffer_sizes`` to the backend
settings, which only the third session reads, so the tree stage's key no longer matched its database although the
database would not change. The key was written again with ``make build/keys/4_cts.sha`` and the tree and first
session's databases were touched, so that make went on from the second session rather than build the tree stage
and first session a second time (75 minutes). A build from an empty ``build/`` at ``398b694`` would run those two
stages with the same scripts and settings.

Stages
------

::

    tree stage          trunk and SRAM runs over 1,200 um with a repeater; latest tap as in r20
                        (14.838 ns); setup +0.088 ns at ss, hold +0.080 ns (ff); exit checks passed
    global route 1      fresh route: setup -0.501 ns, 1,718 slew pins; repair_design: 210 pins; repair_timing:
                        +0.061 ns, hold +0.078 ns (ff); diodes: 7 antenna nets
    global route 2      after the upsizing: setup +0.234 ns, 454 slew pins
                        antenna split: 607 nets buffered at their gates, 8,012 diodes removed
                        after the split: setup +0.234 ns, 209 slew pins, 60 antenna nets
    global route 3      fresh route: setup +0.219 ns, hold +0.081 ns (ff); 10 cells resized for setup, no hold
                        buffer; 874 diodes: 0 antenna nets
                        stage end: setup +0.129 ns, hold +0.081 ns (ff), 183 slew pins, overflow 0;
                        design area 3,176,509 um2; exit checks passed
    detailed route      12 threads, 33 minutes: 0 violations; exit checks passed
    routed repair       extracted at the start: setup -0.154 ns (1 endpoint), hold +0.014 ns (ff)
                        47 drivers upsized, 66 hold buffers, 67 cells resized, 0 clock cells changed,
                        323 nets changed, 0 clock nets among them
                        antenna: 38 nets on the routed wires; rounds of 81 and 13 diodes: 5 nets
                        stage end, extracted: setup +0.156 ns, hold +0.052 ns (ff), +0.149 ns (tt),
                        +0.433 ns (ss); 273 slew pins

The 5 nets left over the antenna rule are two SRAM input pins (``u_sram_s1_b1/u_macro/web0``,
``u_sram_s1_b3/u_macro/addr1[1]``), two flop data pins and one inverter input. ``b040b22`` buffers SRAM input pins
whose driver stands over 100 um away, which on run r20's tree gave a third global-route session with no antenna net,
setup +0.249 ns and 231 slew pins; it was not in this build.

Sign-off and clock report
-------------------------

A sign-off run with ``--only antenna,electrical,slack,clocks,routing,parasitics`` on the final database
(``runs/r22_signoff_excerpt.txt``)::

    OPEN  antenna      0 of 1 items passed     (5 nets, flop data pins at ratios of 443 and 449 against 400
                                                among them)
    OPEN  electrical   15 of 19 items passed   (slew: 273 pins at ss, 13 at tt, none at ff; worst 1.133 ns)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        48 of 48 items passed   (setup +0.151 ns, hold +0.052 ns)
    PASS  clocks       19 of 19 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL

``make clock-report``'s script on the same database passes every clock, corner and mode::

    func   ss     clk_core                       3.482     0.424  pass
    ss     clk_core     0.505   2.043   0.934  over mux, leaves u_result_fifo/storage_q[3][48]$_DFFE_PP_/CLK

clk_core's 3.482 ns at ss keeps 18 ps of the 3.5 ns limit, with the leaves over their 0.6 ns share of the budget and
the trunk under its 2.3 ns. On run r21's database, the same flow without the trunk and SRAM repeaters, it was
3.506 ns.

What failed or was not checked
------------------------------

- The run is ``make final``, not ``make signoff``: the hand-off views, the full sign-off run and the project's
  other own checks (scan shift on the final netlist, four-state reset, lane idle check, hold-buffer table) were not
  run on this database, and ``runs/signoff.csv`` was not renewed.
- The sign-off run covered only the checks named above. DRC, LVS, IR, the benches, equivalence and the rest were
  not run.
- 5 antenna nets and 273 slew pins at ss are left, so the antenna and electrical checks stay open.
