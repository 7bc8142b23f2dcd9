Hold-fix buffers by cause
=========================

This table is written by scripts/hold_buffers.tcl (``make hold-buffers``) from 6_final.odb and
the hold repair records of its stages (3_4_repair_hold.txt, 4_cts_hold.txt, 5_1_global_route_hold.txt, 5_1_global_route_repair_hold.txt).
It is rewritten on every run, so it is not edited by hand.

Each buffer that hold repair inserted and that is still in the database is classed by the paths
that it sits on. Its input is followed back through buffers and inverters to the start point, and its
output forward to the end points. Where logic stands in the way, the start and end points of the
timed hold paths through the buffer are taken instead. The first cause that applies, in the order
of the table, is chosen. Scan comes first, so a chain hop between domains counts as scan.

================================= ======= ========== ========
cause                             buffers   area um2  % cells
================================= ======= ========== ========
scan                                  107     1071.0    0.127
SRAM pins                               0        0.0    0.000
pass-through                          134     1341.3    0.159
domain crossing                        42      420.4    0.050
reset release                           1       10.0    0.001
input ports                            64      644.4    0.076
output ports                           22      220.2    0.026
register to register in one clock      12      120.1    0.014
================================= ======= ========== ========
total                                 382     3827.4    0.453
================================= ======= ========== ========

The standard-cell area is 845129.3 um2, and the limit is 8.0% of it.

The worst hold slack is read from the sign-off run's hold reports.

====== ============== ==========
mode   corner         slack ns
====== ============== ==========
func   ss_100C_1v60       0.2941
func   tt_025C_1v80       0.0834
func   ff_n40C_1v95       0.0133
shift  ss_100C_1v60       0.2941
shift  tt_025C_1v80       0.0834
shift  ff_n40C_1v95       0.0133
====== ============== ==========
