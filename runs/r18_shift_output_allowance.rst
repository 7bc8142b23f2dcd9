Shift-output allowance in the last hold repair
==============================================

This run rebuilt the second global route session, detailed route and finish stages on run r17's first session
(``5_1_global_route_diodes.odb``, which is unchanged), at commit ``66561f0``. A second version, r18b, added a
wider slew margin to the same session and was stopped at global route.

Cause
-----

Run r17's one timing miss was output hold in shift at ff, -0.001 ns on four ``fwd_out`` outputs, while the flow's
global routes had given these outputs +0.089 ns. A probe on run r17's final global-route database compared the
two paths of ``fwd_out[34]``:

.. list-table::
   :header-rows: 1

   * - point
     - global routes (flow)
     - sign-off
   * - launch clock at ``fwd_out[34]``'s register
     - 1.077 ns
     - 0.917 ns
   * - register to port
     - 0.338 ns
     - 0.317 ns
   * - reference register (scan_clk mean arrival)
     - 1.276 ns (``u_sample_input/input_data_q[2]``)
     - 1.185 ns (``u_cordic_vector/y_q[27]``)
   * - slack
     - +0.089 ns
     - -0.001 ns

Extraction makes the clk_fwd root's long double-width nets 0.16 ns faster than the estimate, against 0.09 ns on
the clk_core path to the reference register. The flow's reference register was 0.005 ns from the mean arrival on
these global routes, so the choice of register is not the cause.

Fix
---

The last hold repair on the global routes times every output's shift budget 0.1 ns tighter (a minimum output delay
of -0.1 ns against the reference register), and the budgets are put back after the repair. A probe on run r17's
database showed that ``set_output_delay -min`` with ``-add_delay`` keeps the smaller of two values, so the budget
is put back by ``unset_output_delay`` and a new zero delay, and ``write_sdc`` then gave the original constraints.

Results
-------

Stage figures::

    5_1 repair  601 slew pins; repair_design: 176 buffers, 207 pins left; repair_timing: setup +0.094 ns;
                77 hold buffers (31 in run r17), hold +0.080 ns (ff); 768 slew pins with the diodes;
                31 drivers upsized, 542 slew pins (515), 16 antenna nets (11); overflow 0
    5_route     0 violations after 36 minutes (7 threads)
    6_final     extracted: slow setup -0.013 ns, 1 endpoint (+0.020 ns in run r17); hold +0.016 ns (ff)

``signoff run --only slack,electrical,antenna`` on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - run r17
     - run r18
   * - setup at ss
     - +0.018 ns
     - -0.016 ns, 1 of 26,646 endpoints (``u_estimate_table/read_entry_q[0]`` to ``read_phase_q[6]``)
   * - output hold in shift at ff
     - -0.001 ns on 4 outputs
     - passes
   * - data slew at ss
     - 696 pins, worst 1.154 ns
     - 733 pins, worst 1.239 ns
   * - antenna
     - 37 nets
     - 46 nets

::

    FAIL  slack        47 of 49 items passed, 272 s
            fail setup/func/ss_100C_1v60: -0.016197 ns (at least 0), u_estimate_table/read_entry_q[0]$_DFFE_PP_/Q
                 to u_estimate_table/read_phase_q[6]$_DFF_P_/D; 1 of 26646 endpoints miss, by 0.0162 ns in all
            fail pending/output_hold/shift/ff_n40C_1v95: nothing fails under the pending row
                 azurite_bdm:slack:output_hold/shift/ff_n40C_1v95: remove the row

The allowance closed the output hold in shift. The global routes ended with the same setup as run r17 (+0.094 ns),
but after detailed routing the estimate-table read path, of which 4.5 ns are wire buffers (clkbuf_1, clkbuf_2,
buf_1 and one dlymetal6s2s_1), lost 0.107 ns to extraction against 0.074 ns in run r17. The session's setup repair
had stopped at +0.155 ns against its 0.25 ns margin, and the incremental route after the hold repair took that to
+0.094 ns, in both runs. The database is not taken on its own. The next
run repairs setup once more after that incremental route.

Run r18b: wider slew margin
---------------------------

The 94 nets over the slew limit after extraction in run r17 had 1.43 times the wire capacitance of their global
routes, while over all 81,336 signal nets extraction read 0.93 times the estimate, with a tenth of the nets above
1.22 times. Run r18b therefore gave the second session's ``repair_design`` a slew margin of 20% in place of 10%, and
picked the drivers to upsize after the diodes against 0.4 ns in place of 0.5 ns.

::

    repair_design   4,470 resized, 402 buffers (481 and 176 at 10%); 232 pins left over 0.5 ns (207)
    after diodes    setup -0.081 ns, 718 slew pins
    upsizing        228 drivers; setup -1.044 ns, 905 slew pins, 14 antenna nets

``repair_design`` cleared no more pins at the wider margin, and the upsizing took setup to -1.044 ns and raised the
slew pins, since each larger driver loads the gate before it. The run was stopped before detailed routing and is
not taken.
