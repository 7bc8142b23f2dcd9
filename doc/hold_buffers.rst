Hold-fix buffers by cause
=========================

This table is written by scripts/hold_buffers.tcl (``make hold-buffers``) from 6_final.odb and
the hold repair records of its stages (3_4_repair_hold.txt, 4_cts_hold.txt, 5_1_global_route_hold.txt, 5_1_global_route_repair_hold.txt, 5_1_global_route_final_hold.txt, 5_2_eco_hold.txt).
It is rewritten on every run, so it is not edited by hand.

Each buffer that hold repair inserted and that is still in the database is classed by the paths
that it sits on. Its input is followed back through buffers and inverters to the start point, and its
output forward to the end points. Where logic stands in the way, the start and end points of the
timed hold paths through the buffer are taken instead. The first cause that applies, in the order
of the table, is chosen. Scan comes first, so a chain hop between domains counts as scan.

================================= ======= ========== ========
cause                             buffers   area um2  % cells
================================= ======= ========== ========
scan                                   89      890.9    0.103
SRAM pins                               0        0.0    0.000
pass-through                          136     1361.3    0.158
domain crossing                       143     1393.8    0.161
reset release                           1       10.0    0.001
input ports                            56      564.3    0.065
output ports                            0        0.0    0.000
register to register in one clock      31      310.3    0.036
================================= ======= ========== ========
total                                 456     4530.6    0.525
================================= ======= ========== ========

The standard-cell area is 863663.3 um2, and the limit is 8.0% of it.

The worst hold slack is read from the sign-off run's hold reports.

====== ============== ==========
mode   corner         slack ns
====== ============== ==========
func   ss_100C_1v60       0.4059
func   tt_025C_1v80       0.1488
func   ff_n40C_1v95       0.0605
shift  ss_100C_1v60       0.4059
shift  tt_025C_1v80       0.1488
shift  ff_n40C_1v95       0.0605
====== ============== ==========
