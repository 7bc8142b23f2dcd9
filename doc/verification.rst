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
       for this descriptor. [70:69] outcome: 0 delivered, 1 dropped as late, 2 invalid, 3 delivered or dropped
       for lack of room. [71] send the descriptor only after its start time has passed. [72] stream this burst's
       sample words. [95:80] the run's argument, see below, [127:96] zero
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
in ``backpressure``, and the run's reset in ``reset_core``, ``reset_smp``, ``reset_apb`` and ``reset_fwd``. In
``reset_all`` it is the position ``k`` of the four resets that come before this burst: ``k`` = 1 and 2 are the two
``clk_core`` cycles of a sample-word transfer, and ``k`` = 3 to 18 the ``clk_core`` cycles from the start of a
configuration handshake. Lines after a reset are sent once that reset has ended, and their start times count from
the first ``smp_sync`` after it.

The testbench streams sample words at the full rate, one per ``clk_smp`` cycle, unless a run says otherwise. The
word time starts at 0 with ``smp_sync`` and follows the interface manual. A burst's words are sent from its start
time, and words outside bursts are filler from a linear-feedback register. Descriptors are sent in file order, as
soon as the queue takes them, but never before the ``MODE`` of the line has been in force for 1 us. Symbols of a
burst with outcome 3 may be missing as a whole, and are then matched against ``BURSTS_DROPPED``.

Runs
----

The runs fit the sign-off bench limits: twelve runs, all under 40 s together.

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it does
     - covers
   * - ``workload``
     - 24 back-to-back QPSK bursts of 128 symbols at the full input rate, ``sym_ready`` high, reset ``MODE``.
       Prints ``FIGURE sustained_msym_s``: symbols delivered for bursts 4 to 24 over the time that their words
       took at the input
     - throughput, power activity
   * - ``modes``
     - QPSK and 8PSK bursts at every ``BLOCK`` and ``WINDOW`` (windows 1 and 7 with each block length among them),
       lengths one below and one above a multiple of the block, carrier offsets at half the tolerated limit, and
       8PSK bursts of eight full 64-symbol blocks at window 7 and 0.0008 cycles per symbol
     - DR-1, smoothing at burst ends, remainder blocks
   * - ``long_short``
     - back-to-back sequences 1,024 + 4 x 128, 256 + 4 x 128 and 1,024 + 128 + 1,024, no drop allowed
     - DR-4, ring buffer
   * - ``long_blocks``
     - three back-to-back 1,024-symbol bursts at 32-symbol blocks and window 7
     - DR-2, estimate entries
   * - ``timing``
     - 1,024-symbol bursts at timings of 0.5 and 3.5 samples, at 0.08 and 3.92 samples with noise, at the nominal
       2 samples with noise, and one whose timing drifts from 3.6 to 4.4 samples across the burst
     - DR-3, DR-5, first-block timing range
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
     - ``rst_smp_n`` alone for 94.2 ns at word 700 of a capture, then a new frame and bursts checked
     - DR-7, sample reset
   * - ``reset_apb``
     - ``apb_presetn`` alone for 160 ns in mid-traffic, an access in the first cycle after it ends, then
       read-back and a burst checked
     - DR-6, APB reset
   * - ``reset_fwd``
     - ``rst_fwd_n`` alone for 50 ns with the pass-through busy, and the pass-through checked in every run
     - pass-through
   * - ``reset_all``
     - random traffic, then all four resets together at their minimum lengths, repeated with the assertion moved
       through each ``clk_core`` cycle of a sample-word transfer and of a configuration handshake, each time
       followed by a burst checked against the model
     - resets from a random state

Checks in every run: each delivered burst matches the model symbol for symbol, bursts leave in order, a burst is
never cut, ``fwd_out`` equals ``fwd_in`` two ``clk_fwd`` edges earlier, no transfer is taken while its port's domain
is in reset, and a watchdog ends a run that stops making progress.

Mutants
-------

The mutant draw of sign-off (``signoff run --only mutants``) left six survivors at the first run. Two were answered
with sharper checks: a first rank of the pass-through without reset is now caught by the zero window after
``rst_fwd_n``, and core-side registers that answer before the status crossing has delivered are caught by a counter
read in the first access after ``apb_presetn``. Four remain and are listed here. The lane's clock-gate enable
stuck at 1 only costs power, which no port shows. An inverted address bit in the reset clearing of the burst slots'
abandoned flags permutes the slots that a reset clears, which a run starting from zeros cannot see. An inverted bit
in the free-entry count and an inverted bit of the row write pointer change admission only when the ring's rows and
the 64 estimate entries are nearly all in use at once while lane 2 is held, which no run sets up yet.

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
   * - insertion delay and skew, both modes, three corners
     - ``clock_report.tcl``
     - insertion over 3.5 ns on a functional clock, skew over 0.6 ns within a domain or between clk_smp and
       clk_core at the crossing flops
   * - hold-fix buffer area by cause
     - ``hold_buffers.tcl``
     - the total is 8% of standard-cell area or more

The SDC sets no clock-path transition limit, so no clock-pin slew check is needed. ``LANES`` = 2 is not run by
the testbench, which cannot override parameters.
