Tree stage without the feed and leaf buffers
============================================

This run took the flow of run r13 (commit ``afd0dbc``) with run r11's trunk build (``clock_trunk.tcl`` of
``3f58f3e``): one SRAM feed buffer and no far-leaf buffers, while the tree stage still folds tied buffers into
tie cells, buffers ``scan_clk`` at its pin and delays the clk_apb root, and the global route stage still upsizes
what ``repair_design`` leaves. It started from run r11's repaired placement. It was judged by the clock report and
a sign-off run of five checks only, so its database is not taken.

Stage figures::

    4_cts       slow setup +0.064 ns; hold +0.071 (ff), +0.117 (tt), +0.303 (ss);
                clk_apb latest register 2.201 to 3.133 ns at ss with one delay cell
    5_1 repair  1,598 slew pins, 1,821 violations found, 1,676 resized, 191 buffers, 14 upsized; 214 left
    5_1 final   slow setup +0.166 ns; hold +0.058 (ff); 2,999 diodes, 3 antenna nets; overflow 0
    5_route     0 violations after 33 minutes of detailed routing (8 threads)
    6_final     extracted: slow setup -0.124 ns, 2 endpoints (TNS -0.228 ns); hold +0.011 (ff), +0.083 (tt),
                +0.310 ns (ss); design area 3,149,629 um2, 50%

``scripts/clock_report.tcl`` on the final database passes at every corner in both modes: clk_core insertion
3.471 ns at ss (mux 0.501, trunk 2.015, leaves 0.955) and skew 0.575 ns, clk_smp to clk_core skew 0.244 ns. The
tree is run r11's, and the latest register moved from a lane read-capture register (leaves 1.403 ns in run r11) to
a result FIFO register, so the 29 ps of margin rests on where the routes fell and is not yet a design margin.

``signoff run --only slack,clocks,electrical,antenna,routing`` (``build_r14/so_partial``, outside the
repository):

.. list-table::
   :header-rows: 1

   * - check
     - run r11
     - run r14
   * - setup at ss
     - -0.015 ns, 2 endpoints
     - -0.126 ns, 2 endpoints, same estimate-table path
   * - output hold in shift at ff
     - passes
     - -0.0075 ns, 2 of 144 outputs (``fwd_out[16]`` the worst)
   * - clock pins over 150 ps at tt
     - 212, worst 724 ps
     - 212, worst 611 ps at ``u_rst_fwd_sync``
   * - scan_clk port skew in shift, port buffers
     - fail
     - pass
   * - data slew at ss
     - 703 pins, worst 2.151 ns
     - 597 pins, worst 1.762 ns
   * - capacitance at ss
     - passes
     - 2 pins over (109 fF against 93.39 fF, 342.9 fF against 341.5 fF)
   * - antenna
     - 51 nets
     - 60 nets
   * - routing
     - passes
     - passes

Not run: LVS, DRC, IR, gate simulation and the other sign-off checks, the scan shift and reset simulations, the
hold-buffer table and the hand-off views. The run gains the clock report, the shift port skew and the port buffer
and loses setup, output hold in shift and capacitance against run r11, so the chain stays at run r11 until a run
gains without those losses.
