Azurite-BDM design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it. A
second reading of the plan raised the cases R-1 to R-6, and a review of the revised plan, which has the ring
buffer, raised R-7 to R-15. Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. A run named here is a run of the top-level testbench
(Azurite-BDM verification plan) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Lane 2 started a fixed window behind lane 1, so with window 1 it used a stale phase for the first symbols of a
       block, and with window 3 and 128-symbol blocks its lag alone overran a 128-symbol burst's replay budget.
     - high
     - Lane 2 starts a block only when the smoothed estimates of that block are valid.
     - ``modes`` (windows 1 and 7 at each block length, every symbol against the model)
   * - DR-2
     - With entries for the replaying set only, O&M results of the burst being captured overwrote entries that
       lane 2 still needed.
     - high
     - 64 block entries allocated per burst and released with it.
     - ``long_blocks``
   * - DR-3
     - Timing near half a symbol was averaged without unwrapping, giving a 1.3-sample error at window 3 and a
       repeated and lost symbol at window 1.
     - high
     - Timing is unwrapped from block to block before the average, and its integer part moves the sample address.
     - ``timing`` (0.08 and 3.92 samples with noise, drift from 3.6 to 4.4 samples)
   * - DR-4
     - With one burst per set, a 1,024-symbol burst followed by 128-symbol bursts dropped the second short burst.
     - high
     - The buffer is one ring of rows, bursts are admitted at the next free row and rows are released as lane 2
       passes them (see also R-1).
     - ``long_short``, ``workload``
   * - DR-5
     - A 1,024-symbol burst at 0.5 or 3.5 samples of timing read its own tail or head through the wrapped address.
     - high
     - Samples outside the burst read as zero and are never read from the SRAM. The specification states the
       edge-symbol error.
     - ``timing`` (0.5 and 3.5 samples)
   * - DR-6
     - A reset of one side of the core and APB crossings left the result FIFO or the configuration inconsistent.
     - high
     - A reset of either domain clears both halves of each crossing. The core reloads the configuration before
       ``desc_ready`` rises, and core-side accesses answer with ``apb_pslverr`` during a core reset.
     - ``reset_core``, ``reset_apb``
   * - DR-7
     - A sample-domain reset in mid-capture left capture stuck and the queued start times in an old time base.
     - high
     - The core sees the reset on a timed path, abandons the burst, flushes the queue and holds ``desc_ready`` low.
       The time base restarts at ``smp_sync``. Late descriptors are dropped and counted. The next descriptor is
       armed during the current capture.
     - ``reset_smp``, ``config`` (late descriptor), ``workload`` (no gap)
   * - DR-8
     - A stock clock tree from the north-centre pins to the far SRAM clock pins exceeded 3.5 ns of insertion delay
       at ss.
     - high
     - Pass-through ranks in the north channel, and a placed clk_core trunk on met3 and met4.
     - insertion and skew report (``scripts/clock_report.tcl``) on the routed, extracted design (run r07):
       clk_core 3.951 ns and 0.941 ns of skew at ss, 0.642 ns of skew at tt, both over; clk_smp to clk_core
       0.247 ns at ss, clk_smp, clk_fwd and clk_apb within both limits at every corner. A stock tree read
       5.24 ns on the same netlist. Run r15: clk_core 3.456 ns and 0.507 ns of skew at ss, every clock within both
       limits at every corner in both modes (C-4). Fixed by run r15
   * - DR-9
     - A stage budget of 9.5 ns left too little for skew and clock OCV.
     - medium
     - At most 8.5 ns of ss logic and wire per stage.
     - placed timing at ss with scan flops, OCV and uncertainty
   * - DR-10
     - The SRAM ``dout`` load limit and the 0.04 ns transition limit on address and mask pins.
     - medium
     - Read-capture registers and SRAM drivers are placed near the pins, and the transition limit is handled by a
       run-time copy of the SRAM view, a ``set_max_transition`` and listed pins.
     - electrical check on the routed design (run r07): nine ``dout`` pins over 27.56 fF at tt, the worst
       107.4 fF (``u_sram_s1_b2`` ``dout1[17]``); the placement of those read-capture registers is not yet
       read from the layout. Since run r09 the read-capture registers stand at their pins (C-3), and no ``dout``
       pin is over its limit at sign-off. The address and mask pins are listed for sign-off
   * - R-1
     - Bursts of 1,024, 128 and 1,024 symbols: with fixed sets the third burst found no set with room although the
       mix is sustainable.
     - high
     - Ring buffer with row release as lane 2 passes. Capture writes whole rows, and lane 2 waits one cycle when a
       row write takes port 0 of its set.
     - ``long_short`` (1,024 + 128 + 1,024 with no drop)
   * - R-2
     - A burst at word 0 of a frame could never be received, because its descriptor was armed while the time was
       near the end of the previous frame and was judged late.
     - high
     - ``FRAME_LAST`` register. A start counts as late only up to half a frame behind, and a burst ends by counting
       its words.
     - ``config`` (short frame, burst at word 0, burst across ``smp_sync``)
   * - R-3
     - The range of the first block's timing was open, so a noisy estimate near a wrap slipped a whole burst by one
       symbol.
     - high
     - First-block timing from 0 to 4 samples, and the descriptor's start is one word before the nominal first
       symbol, which leaves two samples of margin each way.
     - ``timing`` (nominal timing with noise)
   * - R-4
     - An asynchronous assertion of ``rst_smp_n`` or ``rst_core_n`` changed registers that the other of these two
       timed-together domains was sampling.
     - high
     - Both resets are synchronized on both edges and act as synchronous resets, so the other domain sees them on
       timed paths. Resets between the core and APB halves pass a synchronizer.
     - ``reset_all`` (assertion moved through each cycle of a transfer), crossing and timing checks of sign-off
   * - R-5
     - A window cut off at a burst end averaged blocks on one side of it, and with a carrier offset rotated the first
       block of an 8PSK burst past the decision boundary.
     - high
     - The window is shortened equally on both sides near the ends of a burst.
     - ``modes`` (8PSK with a carrier offset of 0.0008 cycles per symbol)
   * - R-6
     - A short remainder block of a few symbols carried the weight of a full block in the average.
     - medium
     - The remainder is added to the last full block.
     - ``modes`` (lengths one below and one above a multiple of the block)
   * - R-7
     - The VV powers use fixed shifts, so at a symbol amplitude of 48 the 8PSK block sums take only four values
       and the phase estimate is lost.
     - high
     - The interface manual requires the channelizer's gain control to hold the amplitude from 64 to 127 and
       states the error below it. A per-burst normalisation was not added, to keep the lanes' arithmetic fixed.
     - ``modes`` and every other run at an amplitude of 90
   * - R-8
     - A lane 2 pipeline deeper than the 32 output credits would cap lane 2 below one symbol per cycle.
     - medium
     - Lane 2's pipeline is at most 30 cycles deep.
     - ``workload`` (sustained throughput figure)
   * - R-9
     - A descriptor armed during a burst longer than half a frame was judged late on the burst's own words.
     - medium
     - During a capture the armed descriptor is late only when its start equals the time of a word of that burst.
     - ``config``
   * - R-10
     - A reset of one domain cleared only one end of the arm sequence bit, so the next arm read as already taken.
     - medium
     - Each new arm carries the inverse of the bit last returned, and the sample side clears its bit on either
       reset.
     - ``reset_core``, ``reset_smp``
   * - R-11
     - ``apb_presetn`` reloaded ``FRAME_LAST`` in mid-frame and made a waiting descriptor late.
     - medium
     - ``FRAME_LAST`` takes effect at the next word with ``smp_sync``.
     - ``reset_apb``
   * - R-12
     - The latency budget left out the long last block, the smoother and the capture-write stalls.
     - low
     - The budget is derived again; 128-symbol bursts keep 80 cycles of margin.
     - ``short_bursts``, ``long_short``
   * - R-13
     - A 16-bit unwrapped timing could wrap on a burst of noise and send lane 2 back into released rows.
     - low
     - Timing is held in 18 bits, and rows are released four rows behind lane 2's newest symbol.
     - ``timing`` (negative timing), arithmetic widths in the reference model
   * - R-14
     - The interface did not state the window at the start of a core reset in which APB accesses still complete
       normally.
     - low
     - The interface manual states both windows.
     - ``reset_core``
   * - R-15
     - ``sym_valid`` can fall one edge later than stated when the reset meets the synchronizer's setup time.
     - low
     - The interface manual says the third or fourth edge.
     - ``reset_core``

Review of the routed design
---------------------------

A reading of the routed design of run r07 (its records, the constraints, the flow and parts of the bench and the
RTL) raised the cases C-1 to C-14. Each row gives the failing case, the fix or the reason for none, and the run or
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The throughput figure divided the symbols delivered by the time that their words took at the input, so a
       passing run printed 21.25 Msym/s by construction while the burst slots absorbed a growing backlog.
     - high
     - ``workload`` streams 100 back-to-back bursts of 128 symbols, the shortest length that the one-lane budget
       sustains (the specification, Latency budget, corrected), times the symbols at the symbol port after the
       first ten bursts, and fails when the bursts or words held at a burst's first word grow from the first half
       of the run to the second. ``short_bursts`` streams 64-symbol bursts, each delivered or dropped and counted.
     - ``workload``: 21.251 Msym/s, at most 1 burst and 256 words held in both halves. A case of 32-symbol bursts
       run as ``workload`` gave 20.206 Msym/s and failed on growing occupancy (4 then 7 bursts)
   * - C-2
     - The ``rtl`` check failed on 1,697 of 9,894 registers and on ``csb0`` of six SRAMs.
     - high
     - Two causes. Synthesis widened register arrays into memories and folded their address and read registers
       into them, so flops lost their array names; a synthesis step now maps every array to flops first, which
       took the failures to 1,404. The rest came from registers that the RTL held twice or held constant: the
       top bits of the result FIFO's binary counts beside their Gray registers, sign-extension bits in the
       estimate table, the replay timing, the Farrow and VV products, constant low bits, a second copy of the
       second-pass base row, and two constant and two equal bits of the row-write bank enable (which drives
       ``csb0``). Synthesis merged them, and the check could not pair the merged-away registers. The RTL now
       keeps each of these values once and sign-extends where it is used.
     - ``rtl`` check of ``signoff run`` on the synthesized netlist: 10,040 of 10,040 registers and 472 of 472
       macro inputs proved; bench, coverage and mutants pass unchanged. The routed runs up to r09 predate the
       change
   * - C-3
     - The column fence let read-capture registers drift along the whole column and was dropped after global
       placement, so ``dout1`` nets reached 110.5 fF against 27.56 fF, and the worst setup paths at ss ran from
       ``dout1`` to those registers.
     - high
     - After global placement each register that takes SRAM read data is set in the channel across from its own
       ``dout`` pin, found by query from the pin shapes. The registers are left unfixed, because repair upsizes
       some of them in place and the legalizer must then move them aside. The floorplan check fails when one
       stands more than 120 um from its pin.
     - floorplan check: passes on the stitched and repaired placements of runs r08 to r10, fails on the r07
       database (7 loads at 124 to 131 um). Run r09 sign-off: no capacitance miss, and no setup miss on an SRAM
       read path. The lane's clock leaves now have to reach these registers at the columns (C-4)
   * - C-4
     - clk_core insertion 3.951 ns at ss, skew 0.941 ns at ss and 0.642 ns at tt, and 3,042 of 10,091 clock pins
       over 150 ps at tt.
     - high
     - A fourth tree design (one root buffer, a copy of each lane clock gate per branch, a clkbuf_16 at least
       every 550 um, leaves of at most 12 registers within 120 um) met the slew and skew on estimates but gave
       4.95 ns of insertion and needed 3,076 delay buffers, because 150 ps at tt costs about 0.72 ns a millimetre
       of repeaters at ss over the 3.3 to 3.5 mm to the far read-capture registers. It is not taken. Four tree
       designs have missed 3.5 ns, so the next step is the floorplan (clock entry nearer the centre of the lane's
       registers, or SRAM orientation), never the target. With the read-capture registers at their SRAM pins
       (C-3), the lane's leaf clusters now span the column edges, which moves the worst leaf delay and slew there.
       A fifth design, taken since run r11, gives each lane clock gate a level of two runs, one to each half of
       its registers, and splits each half down to groups of at least 16 registers, so that the read-capture
       registers of one SRAM share a tap. Leaf clusters are at most 28 registers within 150 um, and the clock
       muxes are mux2_8.
     - run r08 record (tree table); run r09 sign-off and clock report: insertion 4.083 ns at ss (leaves 1.462 ns),
       skew 0.812 ns at ss, 4,391 of 10,061 clock pins over 150 ps at tt (worst 729 ps). Run r11 record (tree
       table) and clock report: insertion 3.582 ns at ss (mux 0.501, trunk 1.679, leaves 1.403 ns), skew 0.688 ns
       at ss, 212 of 10,057 clock pins over 150 ps at tt (worst 724 ps). Run r12: a buffer beside each group of
       far leaf registers took the clock pins over 150 ps to 10 (worst 238.5 ps), on a database with clock opens
       (C-11). Run r13: the same buffers, placed by the tree stage after the taps are matched, with one feed
       buffer for each SRAM run, gave 10 pins (worst 231.3 ps) on a routed database without opens, but clk_core's
       insertion rose to 3.971 ns (mux 0.604, leaves 1.698 ns) and its skew to 0.909 ns, so they are not taken.
       Run r14, with run r11's tree and the other edits of run r13: clock report passes (3.471 ns, skew 0.575 ns
       at ss), 212 clock pins over 150 ps, but setup and output hold in shift got worse, so it is not taken
       either. Run r15 splits a lane's taps at the gaps between its register groups and sets the leaves of
       clk_fwd, clk_smp and clk_apb at their registers: clock report passes at every corner in both modes
       (clk_core 3.456 ns, skew 0.507 ns at ss) and no clock pin is over 150 ps at tt. Fixed by run r15
   * - C-5
     - Under scan_clk the trees differ by about 1.7 ns of insertion, which gave output-hold misses in shift
       (``apb_prdata`` -0.149 ns, up to 102 of 144 outputs at ff).
     - medium
     - The flow's constraints give every port its shift budget on scan_clk beside its functional budget, so each
       hold repair also fixes the shift paths at the ports and the chain hops. The locked shift budgets stand.
     - run r09 sign-off: hold and output hold pass in shift at every corner. The port skew of scan_clk at ss is
       1.477 ns against 1.2 ns (254 of 2,682 port registers), which the tree difference still causes; 1.384 ns
       (193 port registers) in run r11. A delay cell at the clk_apb root made it pass in run r12, on a database
       with clock opens (C-11), and again in run r13, placed by the tree stage beside the tree's first buffer, on
       a database that is not taken (C-4). Run r15: the port skew in shift passes, but output hold in shift at
       ff misses by 0.010 ns on two ``fwd_out`` outputs, after a slew repair that followed the last hold repair.
       Run r16 repairs hold again after it: every port meets its hold budget in both modes at every corner (worst
       hold +0.007 ns at ff). Run r17, with the same repair: four ``fwd_out`` outputs miss by 0.001 ns at ff in
       shift, because extraction makes the clk_fwd root's double-width nets 0.07 ns faster, relative to the
       clk_core tree, than the global-route estimate. Run r18 times the outputs' shift budgets 0.1 ns tighter in
       the last hold repair: output hold passes. Run r19, with that allowance and a second setup repair: every
       setup and hold check passes in both modes at every corner. Fixed by run r19. Run r27: the clk_fwd branch
       to each rank (D-3) left the rank registers 1.328 ns before the port registers' mean in shift at ss, and
       the tree stage now delays the clk_fwd root toward clk_core's median as it does the clk_apb root. Run r28,
       with that delay: the port skew in shift passes (clk_fwd at 2.702 ns at ss). Run r31, the committed result
       with that stage: the port skew in shift is 0.633 ns at ss and every hold and output-hold check passes in
       both modes at every corner in its whole sign-off run
   * - C-6
     - The scan-hop exceptions for clk_fwd to clk_apb and clk_apb to clk_smp covered every path between those
       clocks, and no constraint said how clk_fwd relates to clk_core and clk_smp. The reset comments said that
       assertion is asynchronous for resets that assert through their synchronizers.
     - medium
     - Each hop exception starts at the lockup latches. clk_fwd has no exception against clk_core or clk_smp, so
       a stray path between them is timed on edges at most 0.6 ns apart and fails. The reset comments state what
       each synchronizer does.
     - ``exceptions``, ``sdc``, ``constrained`` and ``crossings`` checks pass with the scoped exceptions, each
       covering a path
   * - C-7
     - The flow repaired hold at ss and ff only, and sign-off missed hold at tt.
     - medium
     - Every stage defines ss, tt and ff, and each hold repair works on all three.
     - run r09 sign-off: hold passes at ss, tt and ff in both modes (worst +0.027 ns at ff)
   * - C-8
     - The power grid was built before the rows were cut around the SRAMs, so met1 rails crossed the SRAMs until
       finish, and global routing left 508 overflow at the SRAM edges, with 4 met2 shorts and 2 LVS faults there.
     - high
     - The tapcell stage now runs before the grid. The overflow that remained lay in the row of routing cells
       that straddles each SRAM top edge. The SRAM's met1, met2 and met4 obstructions stop 0.62 um inside its
       outline, and with the top edge 0.8 um above the 6.9 um routing grid they reached 0.18 um into that row, so
       the router counted no vertical capacity there. The top edges now lie 0.62 um above the grid, where the
       obstructions end on a cell boundary.
     - probes on the r08 tree database: 380 overflow as placed, 0 with the SRAMs 0.18 um lower, 351 and 726 with
       them 0.47 and 2.65 um higher. Run r09: 0 overflow at the first global route, and the routing and LVS
       checks pass at sign-off
   * - C-9
     - 1,149 pins over 0.5 ns at ss after routing, worst 2.652 ns on a repair buffer chain, and 26 over their
       capacitance limit.
     - high
     - Electrical repair runs after placement, and again on global-route parasitics before detailed routing.
       The rest is for repair on the routed database, which the ECO stage does not yet do (C-11).
     - run r09 sign-off: no capacitance miss; 714 pins over 0.5 ns at ss, worst 2.254 ns. A rerun of the global
       route stage's repair on its own database left 204 of 488 slew misses, among them the inverters of the
       constant bank enables, which ``repair_design`` does not repair. Run r11: 703 pins, worst 2.151 ns; on a
       fresh global route of its database ``repair_design`` leaves 149 of 349. Run r12: the routed repair stage
       folds the tied buffers into tie cells and resizes drivers, but it is out of the chain (C-11). Run r13, with
       those edits in the tree stage and upsizing on the global routes: 424 pins, worst 1.578 ns, and one pin over
       its capacitance limit, on a database that is not taken (C-4). Run r15 breaks wires over 600 um on the
       global routes and repairs again after the diodes, in a session of its own: 909 pins, worst 1.906 ns, and
       one capacitance miss, the worst on a net with diodes. Run r16: 785 pins, worst 1.577 ns, one capacitance
       miss. About half of the pins are diodes of nets that carry clusters of them (C-10), 74 in run r15 were on
       the trunk, lane and SRAM-run clock nets, and the rest are small gates before loads that the last timing
       repair upsized and nets routed far round. Run r17 upsizes the drivers that the diodes leave over the limit:
       696 pins, worst 1.154 ns, and no capacitance miss. Over all signal nets extraction reads 0.93 times the
       global-route wire capacitance, with a tenth of the nets above 1.22 times, and the 94 nets over the limit
       in run r17 read 1.43 times. A 20% slew margin on the global routes (run r18b) cleared no more pins and
       lost 1 ns of setup, so it was stopped. Run r19: 735 pins, worst 1.159 ns. Open in ``signoff/pending``
   * - C-10
     - 717 nets broke an antenna rule.
     - high
     - Diodes are placed on the global routes, ahead of detailed routing (3,138 in run r09). Rounds of diodes and
       rerouting on the routed wires are a stage of their own, out of the chain.
     - run r09: 45 nets on the routed database. The routed rounds took them to 2 but left two clock nets open,
       so the final database is built without them. Run r11: 3,479 diodes, 51 nets. Run r12: the routed repair
       stage's rounds took them to 0, on a database with clock opens (C-11). Run r13: three versions of the
       antenna stage on run r11's routed database left 109, 317 and 189 clock drivers partly extracted, even the
       one that puts diodes only beside the reported gates. Run r15, diodes only at a 50% margin on the global
       routes (7,834, and 2,941 more after the second repair): 41 nets. Run r16: 45 nets. Its global routes carry
       10,432 diodes, and 327 nets carry ten or more, since one diode lifts a gate's allowed side-area ratio from
       400 to about 2,770 and each further one adds only about 170. Run r17: 37 nets. Run r18: 46. Run r19: 35.
       Open in ``signoff/pending``
   * - C-11
     - The routed ECO left 135 clock nets open and 342 minimum-area violations.
     - high
     - Cause found: the ECO's detailed routing tore up and rerouted clock nets that no edit touched, and the
       incremental global route re-legalized every cell and stripped the wires of 942 of 1,056 clock nets.
       The stage now keeps unchanged cells fixed through legalization and the incremental global route, and
       routes and repairs antennas in sessions of their own from the repaired database, which fail on a routing
       violation, an unwired net or an open in the extracted parasitics. Held clock wires (run r08) left 26
       router violations, and a DEF session lost the module hierarchy (run r12).
     - run r12: 0 router violations and 0 antenna nets, but the router breaks 132 clock nets that carry the
       trunk or root rule into two pieces (sign-off routing and LVS), so the stage stays out of the chain.
       Run r13: any routing of the routed block, even for diodes beside data nets alone, breaks nets with a
       rule, whose wires come back drawn to the default rule (``TAPER``); with the tree edits made before the
       one routing instead, routing, LVS and DRC pass. The stage stays out of the chain, so the antenna and
       slew misses (C-9, C-10) cannot be repaired after detailed routing. Open
   * - C-12
     - The hold-buffer table found buffers by name, passed with none found and ran on an unrepaired database.
     - medium
     - Every hold repair records the cells that it inserts. ``scripts/hold_buffers.tcl`` classes each recorded
       cell by the start and end of the path that it sits on, and fails on an empty or unparsed record, a cell
       that it cannot class, a share over 8% and negative hold slack in any mode or corner.
     - ``make hold-buffers`` on run r09: 516 buffers, 4,772 um2, 0.59% of the standard-cell area, pass; seen
       failing on an empty record, an unparsed line and negative hold slack. Run r16: 333 buffers, 0.40%, pass.
       Run r17: 336 buffers, 0.40%, and the check fails on the -0.001 ns output hold in shift at ff. Run r19:
       382 buffers, 0.45%, pass
   * - C-13
     - Two mutants survived: ring rows and estimate entries full at once, and reuse of an abandoned burst slot.
     - medium
     - ``long_blocks`` fills all 64 entries while rows stay free, so the next burst must be dropped, and fills
       the ring from empty twice at different rows. ``reset_smp`` abandons bursts in all eight slots and reuses
       each. The clock-gate enable held at 1 only loads registers in idle cycles that are replaced before use, so
       no run at the ports can catch it.
     - ``mutants``: 29 of 30 caught, the survivor being the clock-gate enable held at 1
   * - C-14
     - The locked planned size was listed as a sign-off miss, although the size check passes against it.
     - low
     - The row is taken out. The specification (Size and lane count) states the size, about 69,000 cells with one
       lane against the requirements' estimate of about 38,000, with the cells of each unit.
     - ``size`` check

Review of the clean build
-------------------------

A clean build of the flow of run r19 (``make signoff`` with an empty ``build/``) did not rebuild run r19's
database, and a reading of that build, the run records, the constraints and the flow scripts raised the cases D-1
to D-9. Each row gives the failing case, the fix or the reason for none, and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - A clean build did not rebuild run r19. Run r19's database had been assembled on run r17's first global-route
       session, the stages decided by file dates, and no stage checked its own result.
     - high
     - Cause found: the tree stage's ``optimize_mirroring`` is not repeatable. Two builds of one commit gave
       bit-identical databases through placement repair, but their tree stages mirrored 32,960 and 32,959 cells
       and left 17 clock delay buffers in other orientations, so every later stage differed. The tree stage no
       longer mirrors. Every stage is keyed on the checksums of its committed inputs, the thread counts are fixed
       in committed files (8, and 12 for detailed routing from run r21 on, 7 before), and each stage from the tree on ends with exit checks
       and keeps a failed database under another name.
     - run r20: two builds from an empty ``build/`` gave bit-identical databases from synthesis through
       placement repair, and two tree stages of the fixed flow gave bit-identical databases (setup +0.057 ns at
       ss, hold met at each corner). Two runs of the first and second global-route sessions from that tree database
       gave identical logs, hold records, instances, placements, orientations and connections, but their
       databases differ in bytes outside those.
       After each pull into the build's checkout, make ran again from the tree stage only. Run r22: ``make final``
       in that checkout at ``398b694`` passed every stage's exit checks to the final database (one key written by
       hand, as its record states). The three global-route sessions are now make stages of their own. Run r23:
       ``make signoff`` in a new clone with an empty ``build/``, whose checkout was moved forward to the
       routed repair's changes before its tree stage began. Its tree database is bit-identical to run r22's,
       and its three global-route sessions gave the same figures as a run of the same sessions by hand on that
       database, and its routed database is bit-identical to theirs. Every stage passed its exit checks to the final
       database, and the run was stopped during its sign-off run, after the hand-off views. That sign-off run and the
       own checks were then run by their commands in the same clone: ``SIGNOFF OPEN``, 28 checks passed, only
       electrical open, and every own check passes; the views of this build are committed. Run r24, the release
       run of release 1.1, is a full ``make signoff`` from an empty ``build/`` without a stop: its databases from
       placement repair to the final one are bit-identical to run r23's but for the first global-route session's, and the sign-off run passed
       rebuilt and record against the committed views and figures. Fixed by run r24
   * - D-2
     - clk_core had 3.804 ns of insertion and 0.840 ns of skew at ss in the clean build, from a tree stage whose
       log matched run r15's (3.456 ns), and ``clock_trunk_2_0/A`` had 0.587 ns of slew at ff.
     - high
     - Not yet fixed. The taps that set the latest arrival belong to the replay control's lane clock gate, whose
       port-1 read-capture registers stand at the SRAM data pins down to the south corners, about 3.0 mm from the
       clock mux; every other tap is matched to them with delay buffers. The trunk's taps reach their registers
       about 0.9 ns earlier. Seven tree variants of the lane branch were tried at the tree stage (one level from
       the gate, smaller groups, column quarters, repeaters, a spine with buffers among the registers and no leaf
       tree), and none moved the latest tap by more than 0.022 ns. The budget (mux 0.5, trunk 2.3, leaves
       0.6 ns) stands.
     - run r20b: 3.539 ns at ss (mux 0.510, trunk 2.483, leaves 0.546 ns), skew 0.539 ns. Run r21 (split, by
       hand on run r20's tree): 3.506 ns. Run r22 (clean build, trunk and SRAM runs with repeaters): 3.482 ns at
       ss (mux 0.505, trunk 2.043, leaves 0.934 ns), skew 0.424 ns, and ``make clock-report`` passes every clock,
       corner and mode; the sign-off run's clocks check passes. The margin is 18 ps. Run r21t: the lane variants,
       on placement parasitics, which predicted the routed figure below the mux within 0.02 ns. Fixed by run r22,
       with a thin margin
   * - D-3
     - The trunk's double-width rule kept the routed repair and the antenna rounds out of the chain, since
       incremental routing redraws ruled wires at the default width.
     - high
     - The trunk routes at the default width (``trunk_width 0``). At 0.157 ohm/um an 800 um segment's own wire
       adds about 10 ps, so the rule saved a few ps a segment. Trunk and SRAM runs over 1,200 um take a repeater
       at their middle, since they reached 0.51 to 0.66 ns of slew at ss on run r20b (``2f60d40``). The lane runs
       take none, since a repeater there delays the latest taps.
     - run r20b and run r21: with the rule off, detailed routing and the routed repair's routing and diode rounds
       left every clock net whole (0 partly extracted drivers), and hold at ff is +0.072 ns extracted in both.
       Run r21t: the repeaters leave the latest tap where it was. Run r22: the clean build's routed clock nets
       stay whole and the sign-off run's clocks check passes. At ss no trunk or SRAM-run pin is over 0.5 ns, but
       43 lane-run pins (0.57 to 0.62 ns) and 12 pins of the clk_fwd root's branches (0.65 to 0.67 ns) are.
       Each lane run drives 8 to 15 ``clkbuf_16`` about 1,000 to 1,700 um from the gate. With those taken as
       ``clkbuf_8`` on run r22's extracted parasitics, two of the three runs fell under the limit (0.574 to
       0.484 ns) and the third did not (0.618 to 0.569 ns), while clk_core's latest register went from 3.483 to
       3.589 ns, over the insertion limit (run r22e). Run r25c, the tree stage by hand on run r23's placement:
       the clk_fwd synchronizer and lockup latch, placed mid-die, stand beside rank 1, and the clk_fwd mux drives
       a branch of its own to each rank, with a repeater at its middle. By the stage's estimate no clk_fwd pin
       is over the limit and clk_fwd's spread falls from 0.453 to 0.017 ns, with clk_core unchanged. Four runs
       per lane gate (run r25a), a repeater on each lane run (0.21 ns later at every lane register) and a second
       driver on each (0.615 ns at the far end) all missed (run r25). Run r27 builds the clk_fwd change clean: no
       clk_fwd pin is over the limit, and 42 of its 140 pins over it are lane-run pins. Open for the lane runs
   * - D-4
     - Repair on the routed database was out of the chain, so hold, slew and antenna misses after detailed
       routing stayed in the final database.
     - high
     - ``make eco`` is in the chain to the final database: resizing and pin swaps on extracted parasitics at each
       corner (no new buffers, since run r12's routed buffers were timed on wire load models and ended at
       -1.741 ns), hold repair at all three corners with the global route stage's margins, routing of what
       changed, then up to three diode rounds on the routed wires, a round that does not lower the count ending
       them. The stage fails on routing violations, unwired or open nets, more antenna nets than it started with
       and slack made worse below zero.
     - run r20b, by hand on the second build's routed database: setup went from -0.609 to +0.241 ns at ss on
       extracted parasitics with 95 hold buffers and 55 upsized drivers and no new setup buffer, hold from
       +0.009 to +0.072 ns at ff, and three diode rounds took the antenna nets from 37 to 6 (the last round
       lowered nothing). Run r21 (split, by hand on run r20's tree): setup from +0.059 to +0.226 ns with 81
       hold buffers and 67 resized cells (49 of them drivers over the slew limit), hold +0.072 ns at ff,
       antenna nets from 40 to 9 in two rounds, 378 slew pins; its partial sign-off run (slack, clocks, routing
       and parasitics pass) leaves antenna and electrical open. Routing left 0 violations, 0 unwired nets and
       0 partly extracted drivers, and no clock net or clock cell was changed, in both. The repair now upsizes
       drivers over the slew limit again after its setup repair (up to size 16, three passes) and puts a
       ``buf_8`` after a gate with no larger size, and the upsizing finds the lane's instances, whose names it had
       skipped (``e229fa9``). Run r22e, by hand on run r22's routed database: the extracted slew pins after the
       stage fell from 273 to 106, setup +0.086 ns at ss and hold +0.052 ns at ff. Run r23 (clean build): setup
       from -0.142 to +0.177 ns and hold +0.066 ns at ff, extracted; a sign-off run on its final database passes
       slack and counts 101 slew pins at ss (56 of them clock pins) and none at tt. Open for the slew pins
   * - D-5
     - The global route stage counted antennas after its last upsizing but repaired none, and no hold repair
       followed the upsizing before detailed routing.
     - high
     - A third global-route session routes the upsized block, repairs setup and hold at all corners (hold with
       the shift-output allowance), places the last diodes and, where diodes leave a net over the rule, jumpers,
       and then gives the buffer at the end of such a net the largest size of its type. Detailed routing starts
       only with no overflow, no antenna net, hold met at each corner and setup met at ss. The three sessions
       are make stages of their own.
     - run r20: 6 nets stayed over the rule and the stage failed. Run r21 (after the split of D-6): 1 net was left
       after jumpers, into a split ``buf_8``, and upsizing that buffer left none; the stage passed with setup
       +0.257 ns, hold +0.081 ns at ff, 298 slew pins and no overflow. Detailed routing then still found 40 nets
       over the rule, and the routed diode rounds left 9 (six on SRAM input pins). Run r22 (clean build): the
       third session left no antenna net, setup +0.129 ns, hold +0.081 ns and 183 slew pins, and passed; 38 nets
       after detailed routing, 5 after the routed rounds. Fixed for the global routes by run r22; the nets after
       detailed routing stay under D-6
   * - D-6
     - Long nets take clusters of diodes, since one diode lifts a gate's side-area ratio from 400 to about 2,770
       and each further one adds about 170, and about half of the slew misses are diode pins.
     - medium
     - At the end of the second global-route session, a net whose diodes outnumber its gates, or that breaks the
       rule, takes a ``buf_8`` at its gates in place of its diodes, when the gates lie within 50 um of each other
       and its paths keep the 0.25 ns setup margin (``2f60d40``). The diodes left are numbered again, since the
       router names new diodes by a count and a taken name crashed it.
     - run r21: 580 nets split and 7,852 diodes removed, with setup unchanged (+0.229 ns). Diodes at the global
       route stage's end fell from 12,849 (r20b) to 3,956, and after the routed repair the extracted slew pins
       from 2,219 to 378 and setup was +0.226 ns. Nets into SRAM input pins still break the rule after
       detailed routing (ratios of 7,400 to 18,450 against the pins' 0.06 um2), and want a buffer at the pin.
       Run r22 (clean build): 607 nets split, 5 antenna nets and 273 slew pins at ss at sign-off. Since
       ``b040b22`` an SRAM input pin whose driver stands over 100 um away takes a buffer at the pin (942 nets
       split on run r20's tree, the third session passing with setup +0.249 ns); not yet routed. After the
       routed diode rounds, a gate still over the rule takes a ``buf_8`` beside it when its pin keeps the setup
       margin (``e229fa9``), since a diode that the router joins on another branch does not protect a long met1
       run into the gate. Run r22e, on run r22's routed database: 39 nets after routing, 3 after three diode
       rounds (two SRAM pins and a flop's scan input), 0 after their buffers, with 0 routing violations. Run r23
       (clean build): 32 nets after detailed routing, 3 after the diode rounds (flops' scan inputs), 0 after
       their buffers, and the sign-off run's antenna check finds no net over a rule. Fixed by run r23 for
       antennas; the slew pins stay under D-4
   * - D-7
     - The estimate table's read path, worst at ss since run r14, carries about 4.5 ns of wire buffers.
     - medium
     - The table's entries span 430 um by 1,000 um of the middle fence in run r20, and its read multiplexer's
       output reaches the read registers through eleven wire buffers 40 um apart. Fences of its own at 0.55 fill
       were tried at placement: across the middle of the band (A), along its south end (B), and as a square at
       its south centre (C).
     - run r20t: A split the middle units and ended at -9.607 ns after ``repair_design`` (r20 -1.493 ns). B
       gave a read-path slack of +1.666 ns at placement against +1.237 ns, but a slab 1,000 um wide, and the
       block ended at -0.062 ns after repair against +0.116 ns. C held the entries within 513 by 522 um and gave the read path +2.930 ns at placement (+1.237 ns without), and the block ended at +0.041 ns after repair against +0.116 ns. Open
   * - D-8
     - The mutant that holds the lane clock gate's enable at 1 survives, since no port shows it.
     - medium
     - The sign-off bench stays at the ports. Built with ``LANE_IDLE_CHECK``, it counts the rising edges of both
       lane clock gates' outputs between the last symbol of the newest captured burst and the last word of the
       next burst, and fails on any edge there or on a run with no idle gap checked.
     - ``make lane-idle-check``: ``config``, ``reset_core`` and ``reset_smp`` pass on the RTL (12, 3 and 15 idle
       gaps) and all three fail on a copy with the address pipeline's gate enable held at 1. It runs in
       ``make ci`` and ``make signoff``. The survivor stands in the sign-off draw (29 of 30)
   * - D-9
     - The README gave the outline as 2,982.64 um wide and the integration notes as 2,984.48 um.
     - low
     - The integration notes and the README take the outline from the committed LEF, 2,995.52 um by 2,135.20 um
       (6.396 mm2) since run r27, whose larger RTL widens the core at 45% utilization (2,982.64 um before).
     - committed LEF, floorplan log of run r27

Review at the ports
-------------------

Cases worked at the block's ports against the requirements and the specification raised P-1 to P-5. Each needed a
change of the RTL or of the constraints, and all of them are in the layout of run r27.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - At ``MODE`` = 0x000 with bursts of 1,024, 256 and 1,024 symbols back to back (or 1,024, 128 and 1,024), the
       third burst was dropped at its first word. Admission needed all ``K`` entries free, and the first burst held
       its 32 entries until its pass 2 ended, so the three needed 72 (or 68) of 64 entries.
     - high
     - A burst is admitted with block 0's entry free and takes each later block's entry with the last row of the
       block before, and is abandoned when that entry is still held. In sustained traffic the held bursts need at
       most 51 entries (specification, Sample buffer).
     - ``long_short`` at one and two lanes (fails on the earlier RTL at the third burst), ``long_blocks`` (the
       burst abandoned at block 16)
   * - P-2
     - A burst whose unwrapped timing passed 32 samples (Tt = 32,854 at block 23) came out 16 symbols early from
       that block on, because the smoother's product, its output and the replay's timing were 16 bits wide.
     - high
     - The product holds the low 26 bits of St x R, and ``Tt`` is 18 bits through the smoother and the replay.
       The multiplier's operands are registered in a state of their own.
     - ``timing`` (timing to +43.8 and -44.7 samples, every symbol against the model)
   * - P-3
     - A descriptor armed two words after the previous late decision in a capture was judged late only after the
       capture, so the descriptors behind it were decided late and a valid burst four words after the capture was
       lost.
     - medium
     - The late decisions compare the armed start from the core at once, in and out of a capture. The late window's
       bounds are registered beside the word time, so no subtraction stays on the path from ``clk_core``.
     - ``long_short`` (ten late descriptors, every burst after them delivered)
   * - P-4
     - With ``LANES`` = 2, lane 2 took a burst only when lane 1 had left it, so the first symbol of a 1,024-symbol
       burst left 1,116 cycles after its last word instead of about 200.
     - medium
     - With two lanes, lane 2 takes a burst once its capture has ended and waits block by block on the estimates.
       The one-lane pass order is unchanged.
     - ``long_short`` at two lanes (``make two-lane-sim``), its latency bursts 132 cycles to the first symbol of
       a 1,024-symbol burst; one lane as built
   * - P-5
     - The integration notes allow the chip up to 0.484 ns of skew between the ``clk_core`` and ``clk_smp`` pins at
       ff, but the SDC timed the crossings with none, against 0.067 ns of worst hold slack.
     - high
     - The SDC adds 0.484 ns to the setup and hold uncertainty of the crossings in both directions at every corner.
     - slack check of the sign-off run of run r27's timing group: both modes, every corner, with 0.834 ns and
       0.534 ns between the two clocks in the constraints as read
