Azurite-BDM verification plan
=============================

The top-level testbench ``tb/azurite_bdm_tb.sv`` drives the block's ports only and checks every output against the
bit-exact reference model. The model (``model/azurite_model.py``) implements the specification's signal processing,
and ``model/gen_cases.py`` builds the test cases in ``tests/cases/``: the bursts, their sample words, and the
expected symbols and results. The cases are generated once and committed with their generator, so the testbench
needs no Python.

Case files
----------

Each run has a folder ``tests/cases/RUN/`` with five files for ``$readmemh``. Fields are hexadecimal.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - contents
   * - ``bursts.mem``
     - 128 bits per burst, in the order in which descriptors are sent
     - [63:0] ``desc_data`` as sent. [64] ``PSK8``, [66:65] ``BLOCK``, [68:67] ``WINDOW``: the ``MODE`` in force
       for this descriptor. [73] and [70:69] outcome, with [73] as its high bit: 0 delivered, 1 dropped as late,
       2 invalid, 3 delivered or dropped, 4 dropped. [71] send the descriptor only after its start time has
       passed. [72] stream this burst's sample words. [95:80] the run's argument, see below, [127:96] zero
   * - ``samples.mem``
     - 32 bits per word
     - the ``2N`` words of each burst whose bit 72 is set, in burst order
   * - ``symbols.mem``
     - 32 bits per symbol
     - the expected ``sym_data`` of each burst with outcome 0 or 3, in burst order
   * - ``results.mem``
     - 64 bits per burst
     - the expected result record of each burst with outcome 0 or 3: [31:0] ``RESULT0``, [63:32] ``RESULT1``
   * - ``frame.mem``
     - one 32-bit line
     - ``FRAME_LAST`` for the run

The argument in ``bursts.mem`` [95:80] is 0 where nothing happens. Otherwise it gives the word of this burst at
which the run's event begins: the ``MODE`` write for the next line in ``config``, a 100 us stall of ``sym_ready``
in ``backpressure`` and ``long_blocks``, the run's reset in ``reset_core``, ``reset_smp`` and ``reset_apb``, and
``rst_fwd_n`` in ``short_bursts``. In
``reset_all`` it is the position ``k`` of the four resets that come before this burst: ``k`` = 1 and 2 are the two
``clk_core`` cycles of a sample-word transfer, and ``k`` = 3 to 18 the ``clk_core`` cycles from the start of a
configuration handshake. Lines after a reset are sent once that reset has ended, and their start times count from
the first ``smp_sync`` after it.

The testbench streams sample words at the full rate, one per ``clk_smp`` cycle, unless a run says otherwise. The
word time starts at 0 with ``smp_sync`` and follows the interface manual. A burst's words are sent from its start
time, and words outside bursts are filler from a linear-feedback register. Descriptors are sent in file order, as
soon as the queue takes them, but never before the ``MODE`` of the line has been in force for 1 us. Symbols of a
burst with outcome 3 may be missing as a whole, and are then matched against ``BURSTS_DROPPED``. A burst with
outcome 4 must not leave the symbol port and must be counted in ``BURSTS_DROPPED``.

Runs
----

The runs fit the sign-off bench limits: twelve runs, which took 4.4 s together on the RTL with
``scripts/run_bench.sh``.

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it does
     - covers
   * - ``workload``
     - 100 back-to-back QPSK bursts of 128 symbols at the full input rate, ``sym_ready`` high, reset ``MODE``,
       every burst delivered. Prints ``FIGURE sustained_msym_s`` and fails when the occupancy grows (see
       `Throughput`_)
     - throughput, power activity
   * - ``short_bursts``
     - 100 back-to-back QPSK bursts of 64 symbols at the full input rate, reset ``MODE``, outcome 3, with the
       rate and occupancy printed. ``rst_fwd_n`` alone for 50 ns at word 100 of the second burst with the
       pass-through busy, then once more released between ``clk_fwd`` edges, and the pass-through checked in
       every run
     - throughput below the sustained length, pass-through
   * - ``modes``
     - QPSK and 8PSK bursts at every ``BLOCK`` and ``WINDOW`` (windows 1 and 7 with each block length among them),
       lengths one below and one above a multiple of the block, carrier offsets at half the tolerated limit, and
       8PSK bursts of eight full 64-symbol blocks at window 7 and 0.0008 cycles per symbol
     - DR-1, smoothing at burst ends, remainder blocks
   * - ``long_short``
     - back-to-back sequences 1,024 + 4 x 128, 256 + 4 x 128 and 1,024 + 128 + 1,024, then at 32-symbol blocks
       1,024 + 256 + 1,024, 1,024 + 128 + 1,024 and 1,024 + 4 x 128 + 1,024 among others, the same at 64-symbol
       blocks, and 30 bursts of 128 to 1,024 symbols at random at window 7, no drop allowed. Then descriptors
       with starts on words 250, 252, 550 and 650 of a 600-symbol capture, the same with the second start on word
       253, each time followed by a 20-symbol burst from the fourth word after the capture, and a descriptor with
       its start on the last word of a 20-symbol capture, one on the word after it and a 20-symbol burst from the
       fourth word after it. Each of these descriptors must be dropped as late at the first word that the arming
       allows, so that every following burst is delivered. Last, six bursts of 100 to 1,024 symbols at different
       ``BLOCK`` and ``WINDOW``, each after a gap that leaves the block idle, with the first and last symbol
       checked against the latency limits of the Azurite-BDM specification (Latency budget) for the lane count
     - DR-4, ring buffer, estimate entries at the sustained rate, descriptor arming and late decisions, latency
       and lane 2 beside lane 1
   * - ``long_blocks``
     - three back-to-back 1,024-symbol bursts at 32-symbol blocks and window 7. Then two 1,024-symbol bursts at
       32-symbol blocks, which take all 64 entries, with a stall that holds lane 2 in the first, so that a
       32-symbol burst after them finds free rows but no entry and must be dropped. Then, under a stall at window
       7, a 1,024-symbol burst that finds block 0's entry free behind 1,024 and 512 symbols, runs out of entries at
       block 16 and must be abandoned. Then the ring filled from
       empty during a stall by three bursts of 512 symbols and one of 1,024, twice, from start rows 128 apart.
       The 1,024-symbol burst must be abandoned and the three before it delivered whole
     - DR-2, estimate entries, admission, full ring
   * - ``timing``
     - 1,024-symbol bursts at timings of 0.5 and 3.5 samples, at 0.08 and 3.92 samples with noise, at the nominal
       2 samples with noise, and one whose timing drifts from 3.6 to 4.4 samples across the burst. Then four
       1,024-symbol bursts at 32-symbol blocks whose timing drifts by 0.035 to 0.045 samples per symbol, two past
       +32 samples and two below -32 samples, at windows 1, 3, 5 and 7, one of them 8PSK
     - DR-3, DR-5, first-block timing range, 18-bit timing through the smoother and the replay
   * - ``backpressure``
     - back-to-back 128- and 256-symbol bursts with ``sym_ready`` low half of the time at random, and two stalls
       of 100 us, the first with 512-symbol bursts that run the ring out of rows and the second with 32-symbol
       bursts that run out of burst slots; outcome 3 allowed
     - output FIFO, lane 2 stop at issue, overrun abandon, drop counting
   * - ``config``
     - ``MODE`` changed while a burst is being captured, a short frame with a burst at word 0 of a frame whose
       descriptor is armed late in the previous frame and a burst across ``smp_sync``, late and invalid
       descriptors, register read-back, error responses, result FIFO filled past eight entries
     - interface rules, frame wrap, results
   * - ``reset_core``
     - ``rst_core_n`` alone for 160 ns in mid-traffic, an APB access in the first ``clk_apb`` cycle after it ends,
       then configuration read-back and a burst checked
     - DR-6, core reset
   * - ``reset_smp``
     - ``rst_smp_n`` alone for 94.2 ns at word 700 of a capture, then a new frame and bursts checked. Then seven
       more resets, each at word 40 of a capture and followed by two bursts, so that the abandoned bursts fall
       in each of the eight burst slots, and every slot is taken next by a burst that must be delivered
     - DR-7, sample reset, reuse of an abandoned slot
   * - ``reset_apb``
     - ``apb_presetn`` alone for 160 ns in mid-traffic, an access in the first cycle after it ends, then
       read-back and a burst checked
     - DR-6, APB reset
   * - ``reset_all``
     - random traffic, then all four resets together at their minimum lengths, repeated with the assertion moved
       through each ``clk_core`` cycle of a sample-word transfer and of a configuration handshake, each time
       followed by a burst checked against the model
     - resets from a random state

Checks in every run: each delivered burst matches the model symbol for symbol, bursts leave in order, a burst is
never cut, a burst that must be dropped never leaves, ``fwd_out`` equals ``fwd_in`` two ``clk_fwd`` edges earlier,
no transfer is taken while its port's domain is in reset, and a watchdog ends a run that stops making progress.

Throughput
----------

The Azurite-BDM interface manual (Sustained throughput) states that one lane sustains back-to-back bursts of 128
symbols, so ``workload`` uses that length. The rate is timed at the symbol port. It counts the symbols of the
delivered bursts after the first ten, over the time from the last symbol of the tenth burst to the last symbol of
the last. A design that falls behind the input delivers its symbols over a longer time, so the rate then falls
below 21.25 Msym/s.

The testbench does not look inside the design, so occupancy is counted at the ports. At the first word of each
burst it takes the bursts that have entered and whose last symbol has not left, which bounds the burst slots in
use, and the sample words that have entered less two for each symbol that has left, which bounds the rows of the
ring in use. Both are compared over the first and the second half of the measured bursts. ``workload`` fails when
the largest count of bursts grows, or the largest count of words grows by more than 16. The specification states
no rate for bursts shorter than 128 symbols, so ``short_bursts`` runs 64-symbol bursts and only prints its figures,
and each of its bursts must be delivered whole or dropped and counted.

.. list-table::
   :header-rows: 1

   * - run
     - symbols measured
     - time at the symbol port
     - rate
     - bursts dropped
     - bursts held, first and second half
     - words held, first and second half
   * - ``workload``, 128 symbols
     - 11,520
     - 542.1 us
     - 21.251 Msym/s
     - 0 of 100
     - at most 1 and 1
     - at most 256 and 256
   * - ``short_bursts``, 64 symbols
     - 5,760
     - 271.0 us
     - 21.251 Msym/s
     - 0 of 100
     - at most 1 and 1
     - at most 128 and 128

The full input rate is 21.251 Msym/s. At both lengths every burst has left the symbol port before the first
word of the burst two places after it. A case of 100 bursts of 32 symbols, run as ``workload`` outside the
committed cases, gave 20.206 Msym/s, held up to 4 and then 7 bursts, and failed on the occupancy check.

Mutants
-------

The mutant draw of sign-off (``signoff run --only mutants``) left six survivors at the first run. Two were answered
with sharper checks: a first rank of the pass-through without reset is now caught by the zero window after
``rst_fwd_n``, and core-side registers that answer before the status crossing has delivered are caught by a counter
read in the first access after ``apb_presetn``. Three more were answered later, and the table gives the run that
now catches each.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does
     - caught by
   * - entry availability held at 1 in ``buffer_control`` (on a copy of the RTL, not drawn by sign-off)
     - a burst takes estimate entries that an older burst still needs
     - ``long_blocks``, the burst abandoned at block 16 under the stall at window 7, on the smoother's
       valid-entry assertion
   * - an address bit of the clear of a slot's abandoned flag inverted in ``buffer_control``
     - leaves the flag of an abandoned burst set when its slot is taken again, so the next burst in that slot is
       skipped
     - ``reset_smp``, the burst that takes slot 5 after an abandoned one
   * - bit 7 of the row write pointer inverted at its register output in ``buffer_control``
     - the pointer reads 128 rows off on every other cycle, so the release pointer of an empty ring can run 128
       rows ahead, and capture then writes over rows that lane 2 still needs
     - ``long_blocks``, the second fill of the ring

One survivor remains. The lane's clock-gate enable stuck at 1 clocks the address pipeline and read-capture
registers in idle cycles too. Every value that those registers load while idle is replaced before a valid symbol
uses it, so no port shows the change and only power does. No run at the ports can catch it.

The survivor stands in the sign-off draw, because the sign-off testbench keeps to its ports. The project's own
lane idle check catches it. With the define ``LANE_IDLE_CHECK``, which the sign-off configuration never sets, the
testbench counts the rising edges of both lane clock gates' outputs from the last symbol of the newest captured
burst until the last word of the next burst is sent, because the Azurite-BDM specification (Estimation and replay
order) starts a burst's replay only once its capture is complete. Gaps during a reset are skipped, and a run that
checks no gap fails. On the RTL all twelve runs passed with the define, with 3 to 100 such gaps a run, and the last
lane clock edge came at least 9 ``clk_core`` cycles before the last symbol of its burst left the symbol port. With
the address pipeline's enable held at 1, and again with the Farrow lane's enable held at 1, all twelve runs failed
on the check.

``scripts/lane_idle_check.sh`` builds the testbench with the define and runs ``config``, ``reset_core`` and
``reset_smp``, first on the RTL, where every run must pass, and then on a copy of the RTL with the address
pipeline's enable held at 1, where every run must fail on the idle check. CI and ``make signoff`` run it.

The last sign-off mutant run caught 29 of 30 mutants over all modules and 20 of 20 in control logic. One mutant of
each draw was proved equivalent, and one of the first was set aside without proof under the rule for SRAM pins.

Other checks
------------

The project's own checks are scripts in ``scripts/``, and ``make signoff`` runs them after the sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - fails when
   * - scan shift through every chain, on the final netlist
     - ``scan_shift.sh``
     - a chain's length or its shifted pattern differs from the stitching stage's order
   * - four-state reset simulation (Icarus)
     - ``reset_four_state.sh``
     - a control output is unknown after reset
   * - lane idle check, on the RTL and on a copy with the address pipeline's clock-gate enable held at 1
     - ``lane_idle_check.sh``
     - a run fails on the RTL, or a run on the copy does not fail on the idle check
   * - insertion delay and skew, both modes, three corners
     - ``clock_report.tcl``
     - insertion over 3.5 ns on a functional clock, skew over 0.6 ns within a domain or between clk_smp and
       clk_core at the crossing flops
   * - hold-fix buffer area by cause
     - ``hold_buffers.tcl``
     - the total is 8% of standard-cell area or more

The SDC sets no clock-path transition limit, so no clock-pin slew check is needed.

The testbench builds the top level as configured, with one lane, because the sign-off bench may not override the
design's parameters. ``scripts/run_bench.sh --lanes 2`` builds a copy of the testbench that sets ``LANES`` = 2 and
compiles it with ``BENCH_LANES=2``, which selects the two-lane latency limits. The sign-off bench has no such build, so
``make two-lane-sim`` runs ``long_short`` with two lanes, and CI runs that target.
``long_blocks`` is planned for the one-lane replay order and is not run with two lanes.
