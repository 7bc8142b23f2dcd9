Run r30: jumpers on clock nets in the global route stage
========================================================

Run r30 was ``make handoff`` at commit ``f232fe0`` on run r29's tree stage database. After the diode pass over
every net, each global route session took the diodes off clock nets, ran ``repair_antennas -jumper_only`` and then
diodes for the clock nets that jumpers left over the rule. The aim was the lane leaf of run r29 that carries 42
diodes. The run stopped in the first global route session and made no database.

The first session's diode pass over every net inserted 8,489 diodes in five iterations. With the clock diodes
removed, 117 nets were over the rule, and jumpers served 27 of them::

    [INFO GRT-0012] Found 117 antenna violations.
    [INFO GRT-0302] Inserted 28 jumpers for 27 nets.
    [INFO GRT-0012] Found 90 antenna violations.
    [INFO GRT-0302] Inserted 0 jumpers for 0 nets.
    [INFO GRT-0015] Inserted 405 diodes.
    [ERROR DRT-9419] Inst g_lane\[0\].u_farrow_lane/_20948_ not found in insts_set_

The clock nets route on met3 and met4 only, and met4 is the highest routing layer, so a met3 run over the rule has
no layer to jump to. The diode pass then put 405 diodes on the other 90 nets, and the pin access of the
``repair_antennas`` call after the diode removal lost an instance that no step had touched. The change was reverted
(``b206807``).

The routed wires showed why the diodes pile up. On run r29's final database, ``check_antennas -verbose`` gives
the lane leaf's gates side-area ratios of at most 1,724 on met2 and 747 on met3. One diode lifts the allowed ratio
from 400 to about 2,770, so one diode on each island would do. The global route stage adds diodes in each of its
three sessions, though, since every session routes afresh, and the diodes with their pin stubs took that leaf to
0.253 pF of wire for gates 200 um apart. Run r31 takes the diodes off clock nets in the routed repair stage
instead, where the routed wires are known.
