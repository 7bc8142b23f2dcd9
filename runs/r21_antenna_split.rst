Buffers in place of diode clusters
==================================

Run r20's global route stage stopped on 6 antenna nets after its last diode rounds had added about 2,300 diodes and
taken the pins over the slew limit from 785 to 2,601. Most of its diodes stood in clusters on long single-load data
nets into small gates (``r20_clean_build.rst``). This run replaces the clusters with a buffer beside the gates and
takes the result through detailed routing, the routed repair and finish. It ran by hand in a scratch checkout, on
the clean build's own first-session database of run r20 (tree of ``1d831a0``), with the split as first written
(buffers at the load instance's origin) in the second session and the scripts of ``9e755a6`` from the third session
on. Its figures are therefore not a clean build's. Run r22 is the clean build of the flow.

The split
---------

At the end of the second session, after the upsizing, a net takes a ``buf_8`` at the centroid of its gates in place
of its diodes when its diodes outnumber its gates, or when it breaks the rule, and its gates lie within 50 um of each
other. Nets whose paths come within the setup margin of 0.25 ns are left to the diodes. The diodes left are numbered
again, since the router names each new diode by a count, and with diodes removed its next name was already taken:
the third session first crashed here in ``repair_antennas`` (signal 11 in ``setDiodeLoc``). In this run the
numbering ran in a session of its own between the second and third sessions. The flow numbers them in the second
session after the split's incremental route ends (``398b694``), since numbered inside it they stopped the clean
build of run r22 with DRT-9419. Timing repair after such edits in one session stops with EST-0104, so the third
session repairs setup and hold on its fresh route before any diode, and a buffer that ends a net still over the
rule after diodes and jumpers takes the largest size of its type.

::

    second session   after upsizing: setup +0.229 ns, 785 slew pins, 7 antenna nets
                     antenna split: 580 nets buffered at their gates, 7,852 diodes removed (2,912 left)
                     after the split: setup +0.229 ns, 248 slew pins, 76 antenna nets
    third session    fresh route: setup +0.226 ns, hold +0.065 ns (ff), 209 slew pins
                     setup repair (4 resized) and 4 hold buffers: +0.259 ns, +0.081 ns
                     diodes (1,044 in all): 3 nets; jumpers and diodes: 1 net
                     (net12512 into antenna_split_73/A, buf_8: met3 side-area ratio 626 against 400)
                     1 buffer on nets over the rule upsized: 0 antenna nets
                     stage end: setup +0.257 ns, hold +0.081 ns (ff), 298 slew pins, overflow 0
                     exit checks passed

Routed stages
-------------

Detailed routing on 12 threads took 27 minutes (55 minutes on 7 in run r20b) and ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - r20b (no split)
     - r21 (split)
   * - diodes at the global route stage's end
     - 12,849
     - 3,956
   * - slew pins at the global route stage's end (flow estimate)
     - 1,894
     - 298
   * - setup at ss after detailed routing, extracted
     - -0.609 ns
     - +0.059 ns
   * - hold at ff after detailed routing, extracted
     - +0.009 ns
     - +0.015 ns
   * - routed repair
     - 55 upsized, 95 hold buffers
     - 49 upsized, 81 hold buffers, 67 resized
   * - antenna nets on the routed wires, before and after the diode rounds
     - 37, then 6
     - 40, then 9
   * - stage end, extracted: setup at ss, hold at ff
     - +0.241 ns, +0.072 ns
     - +0.226 ns, +0.072 ns
   * - slew pins at the stage end, extracted
     - 2,219
     - 378

The split took the slew misses of the clusters away (2,219 to 378 pins), but detailed routing still leaves as many
nets over the antenna rule as before (40), since its wires take other layers and lengths than the global routes.
One diode round took them to 9 and the second lowered nothing. Six of the 9 end on SRAM input pins (``web0``,
``csb0`` and ``addr1`` pins, with a side-area ratio of 7,400 to 18,450 against the pins' 0.06 um2 of gate area), and
two of those are split nets whose buffer stood at the SRAM's origin rather than at its pin. The split placed
buffers at the load instance's origin in this run; from ``2f60d40`` on it places them at the pins, which run r22
uses. The other three are flop data pins with ratios of 433 to 446 against 400.

SRAM pins buffered
------------------

From ``b040b22`` on, the split also takes every net into a macro input pin whose driver stands more than 100 um
from the pin, and puts its buffer at the pin. Run again by hand from the same first-session database, the second
session split 942 nets (580 before) with setup unchanged at +0.229 ns, and the third session passed its checks with
no antenna net, setup +0.249 ns, hold +0.076 ns at ff, 231 slew pins and no overflow. Detailed routing (12 threads,
30 minutes, no violation) then left 28 nets over the antenna rule, against 40 without it, and none of them on an
SRAM pin: their gates are flop data pins (11), buffer inputs (12), and a few small gates. The routed repair on
that database had not finished at the end of the session.

Sign-off and clock report
-------------------------

A sign-off run with ``--only antenna,electrical,slack,clocks,routing,parasitics`` on the final database
(``runs/r21_signoff_excerpt.txt``)::

    OPEN  antenna      0 of 1 items passed
    OPEN  electrical   13 of 19 items passed   (slew: 378 pins at ss, 20 at tt, 2 at ff; worst 1.346 ns)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        48 of 48 items passed   (setup +0.212 ns, hold +0.071 ns)
    PASS  clocks       19 of 19 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL

``make clock-report``'s script on the same database fails on clk_core at ss by 6 ps::

    func   ss     clk_core                       3.506     0.461  FAIL
    ss     clk_core     0.507   2.135   0.864  over mux, leaves u_vv_estimator/p2_re_high_q[1]$_DFF_P_/CLK

Every other clock, corner and mode passes (clk_smp 3.282, clk_fwd 2.574, clk_apb 3.090 ns at ss; clk_smp to
clk_core 0.267 ns).

What failed or was not checked
------------------------------

- The run is by hand in a scratch checkout; the stage commands are those of the Makefile, but its figures are not
  a clean build's.
- 9 antenna nets remain after the routed diode rounds, and 378 pins are over the slew limit at ss, so the antenna
  and electrical checks stay open on this database. clk_core's insertion misses its limit by 6 ps.
- The sign-off run covered only the six checks named above. DRC, LVS, IR, the benches, equivalence, the views
  and the project's other checks were not run on this database.
