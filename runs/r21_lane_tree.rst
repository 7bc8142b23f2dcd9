Lane clock branches at the tree stage
=====================================

clk_core reached 3.539 ns of insertion at ss on run r20b's final database, over the 3.5 ns limit, with its latest
register behind a lane clock gate and three tap delay buffers. This run looks for the branch that sets the latest
arrival and tries tree designs for it. Each variant is the tree stage of the present flow, run by hand on run r20's
placement database (``3_4_repair``, tree of ``1d831a0``), and judged by the tap match's first round, which gives the
latest tap's mean arrival at ss on placement parasitics before any tap is delayed.

Where the time goes
-------------------

On run r20's tree database, the taps that carry no delay buffer, and so set the time that every other tap is matched
to, are taps of the replay control's lane clock gate (``clock_lane_0_*``). That gate clocks the port-1 read-capture
registers, which stand at the SRAM data pins along both columns, down to the south corners about 3.0 mm from the clock
mux at the north centre. Its path after the mux is the clock gate (0.46 ns), a buffer beside the gate driving a run of
about 1.4 mm to the column's centroid (0.70 ns, 0.58 ns of slew at its far end), a buffer there driving a run to its
tap (0.65 to 0.88 ns), and the leaf tree (0.63 to 0.85 ns). The trunk's own taps reach their registers about 0.9 ns
earlier and carry 2 to 6 delay buffers each. On run r20b's final database, the path below the mux measured 3.03 ns
against 3.01 ns on placement parasitics, so the tree stage's estimate predicts the routed figure here, and the mux
(0.51 ns) takes the total over 3.5 ns.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - latest tap, first round, against r20
   * - r20
     - the gate drives one buffer for each column half, each half one buffer for each group of registers
     - 0 (14.822 ns)
   * - c1
     - one level: a buffer beside the gate for each group, driving a run straight to it
     - +0.985 ns
   * - c2
     - groups within 150 um in place of 300 um, so that each leaf tree has one cluster
     - +0.080 ns
   * - c3
     - four parts at the first level in place of two (column quarters)
     - +0.013 ns
   * - c4
     - c3, with a repeater on every run over 1,200 um
     - +0.439 ns
   * - c5
     - c1, with a repeater on every run over 1,200 um
     - +0.732 ns
   * - c6
     - r20's lanes, with a repeater on the trunk and SRAM runs over 1,200 um only
     - 0
   * - c7
     - a spine for each column half: two buffers at the half's centroid, each driving the buffers of its groups,
       which stand among their registers and drive them without a leaf tree
     - -0.022 ns (after the match -0.001 ns)

No variant lowers the latest arrival by more than 0.022 ns. In c7, the group buffer at the south-west corner
(470, 84 um) receives the clock 2.33 ns after the mux output, and its 21 registers 0.67 ns later, because its
input slew comes off a spine of about 1 mm. The distance from the clock pins to the south corners, and the clock gate
on that path, set the insertion, and the branch needs fewer, stronger stages to those corners rather than a
different split of its registers.

c6 is in the flow (``2f60d40``): the trunk and SRAM runs reached 0.51 to 0.66 ns of slew at ss at their far ends on
run r20b's final database, over the 0.5 ns limit, and their taps are matched later anyway. The lane runs keep no
repeater.

What failed or was not checked
------------------------------

- The variants were judged on placement parasitics at the tree stage only. None was routed.
- The clock-pin slew at tt of c7's groups, which drive their registers without a leaf tree, was not measured.
