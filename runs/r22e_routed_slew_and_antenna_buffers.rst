Routed repair of slew misses and antenna buffers on run r22's routed database
===========================================================================

Run r22's routed database left 273 pins over the 0.5 ns transition limit at ss and 5 nets over an antenna rule at
sign-off. Its routed repair upsized each driver of a net over the limit once, before the setup repair, and never
looked at them again. Three changes to the routed repair and the antenna stage were tried by hand on that
database (``5_route.odb`` of run r22, built at ``398b694``), each session with its own thread count (2 for the
repair, 5 or 6 for routing), so the routing figures are not those that 12 threads give.

Cause
-----

The repair's own list after r22's repair named 249 pins (flow constraints, extracted parasitics).
Three kinds stood out:

- Small gates whose loads the setup repair had just upsized (``u_estimate_table/_11057_``, an ``xor2_1``, at
  1.10 ns). The upsizing ran before the setup repair only.
- Drivers at their largest size in a family without a larger one (``nor3_4``, ``o22ai_4``, ``nand2_8``) and
  registers, which the routed repair keeps at their size. A ``nor3_4`` into a repair buffer and three diodes,
  98 um of net, read 0.96 ns.
- Drivers inside the lane's generate block (``g_lane\[0\].u_farrow_lane/...``, a ``clkbuf_1`` at 0.82 ns, a
  ``nand2_1`` at 0.72 ns). The timer names them without the escapes that the database keeps before the brackets,
  so ``findInst`` returned nothing and the upsizing skipped them silently, in the global-route stages as well.

The antenna nets after the diode rounds were flop inputs at side-area ratios of 443 and 449 against 400 that
had a diode on their net. The router had joined the diode on another branch than the long met1 run into the
gate, and a diode there does not protect that gate.

Fix
---

- The routed repair upsizes drivers over the limit again after the setup repair, for at most three passes, up
  to size 16 (``e229fa9``).
- A gate over the limit with no larger size gets a ``buf_8`` beside its output, which takes its loads, unless its
  paths are within the 0.25 ns setup margin. Buffers and inverters at their largest size are left, since a
  buffer at their output would not shorten their wire.
- The upsizing looks up an instance both as the timer names it and with escaped brackets.
- After the diode rounds, each gate still over the antenna rule gets a ``buf_8`` beside it, on its own net,
  unless the pin's setup slack is within the margin, and the changed nets are routed again.

Results
-------

::

    variant                       drivers upsized        buffered   pins over after     setup / hold (ff)
                                  (before; after setup)             the repair          after the repair
    r22, in the chain             47; -                  -          249                 +0.156 / +0.081 ns
    second passes (t1)            52; 20, 12, 4          -          191                 +0.104 / +0.081 ns
    and buffers (t2)              52; 20, 12, 4          26         94                  +0.104 / +0.081 ns
    and name lookup (t4)          58; 22, 12, 4          27         68                  +0.104 / +0.081 ns

The routing of what changed ended with 0 violations in every variant (t4: 93 cells added, 116 resized, 483 nets
changed, 1,164 s at 5 threads). In t4 the first pass of that routing opened with 915 violations, against a few
without the buffers, and converged.

Of t4's 68 pins, the worst 20 are clock pins: the clk_fwd root's second-level outputs and inputs of its next
level (0.65 to 0.67 ns) and the lane runs of the replay control's gate (0.62 ns). They are tree-stage work
(design review, D-3).

The antenna stage on t4's routed repair (4 threads)::

    antenna violations on the routed wires: 39 nets
    round 0: 82 diodes on 39 nets
    round 1: 15 diodes on 7 nets
    round 2: 10 diodes on 4 nets
    antenna violations after 3 rounds of repair: 3 nets
    3 gates buffered: u_sram_s1_b1/u_macro/web0 u_sram_s1_b3/u_macro/addr1[1] u_capture/admit_blocks\[5\]$_SDFF_PP0_/SCD
    antenna violations after the buffers: 0 nets
    routing violations: 0
    nets of two or more pins without a wire: 0
    pins over the slew limit, extracted: 106
    Found 0 partially unannotated drivers.
    worst max slack at the slow corner 0.086 ns, -0.154 ns before the repair
    worst min slack at the fast corner 0.052 ns, 0.014 ns before the repair

Against r22's stage end, the nets over an antenna rule went from 5 to 0 and the extracted pins over the slew limit
(flow constraints) from 273 to 106, and setup at ss from +0.156 to +0.086 ns, with hold at ff unchanged at
+0.052 ns. The two SRAM pins belong to r22's routes, which predate the split at SRAM pins (``b040b22``).

The global-route sessions with the name lookup were run on run r22's tree database, which the clean build of
run r23 reproduced bit for bit (t3, 8 threads as in the Makefile). The first session's log equals r22's but for
six lines that name drivers already at their largest size, and its hold record is identical. The second
upsized 19 drivers against 18 and split 966 nets, with setup +0.234 ns and hold +0.080 ns at ff. The third
passed its exit checks with setup +0.234 ns, hold +0.084 ns at ff, 169 slew pins, no antenna net and no
overflow (r22: +0.129 ns, 183 pins).

Lane runs, a timing what-if
---------------------------

Each lane run of the replay control's gate drives 8 to 15 ``clkbuf_16`` that stand together about 1,000 to
1,700 um from the gate, beside the clock mux. On r22's final database with the sign-off run's ss parasitics and
constraints, those buffers were swapped to ``clkbuf_8`` in the timer alone (no placement or routing change)::

    pin                      clkbuf_16 (rise)    clkbuf_8 (rise)
    clock_lane_0_1_3/A       0.574 ns            0.484 ns
    clock_lane_1_0_3/A       0.618 ns            0.569 ns
    clk_core latest register 3.483 ns            3.589 ns

The smaller inputs bring two of the three runs under the limit, but the weaker buffers put the lane taps, which
set clk_core's latest arrival, over the 3.5 ns insertion limit. The lane runs need another structure.

What failed or was not checked
------------------------------

- The first antenna stage with the buffer round searched the timing paths through each pin, which had not ended
  after 30 minutes on three pins, and was stopped. The stage now reads the pin's own slack (``701ceec``).
- The runs are by hand on one database, not a make build, and no sign-off run was made on their results.
- The t1 and t2 antenna stages were stopped before their buffer rounds, since their lookup of the report's
  names would have stopped the stage. Only t4's results count for the antenna stage.
