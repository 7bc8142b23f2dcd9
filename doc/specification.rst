Azurite-BDM specification
=========================

Azurite-BDM is the preamble-less burst demodulator of a satellite return-link processor. It captures each TDMA
burst or SCPC segment that a descriptor announces, estimates symbol timing with an Oerder-Meyr (O&M) estimator and
carrier phase with a Viterbi-Viterbi (VV) estimator per block of symbols, smooths both across neighbouring blocks,
replays the buffer through cubic Farrow interpolators, derotates and delivers 8-bit soft symbols to the turbo decoder.
The block ``azurite_bdm`` is one flat level in sky130hd, timed at 85 MHz at ss 1.60 V 100 C. Its targets are those of
the Azurite-BDM requirements. Ports and registers are given in the Azurite-BDM interface manual.

RTL freeze
----------

The RTL is frozen at commit ``e4c910c``, the RTL of every placement from run r03 on. After it, an RTL change needs a
reason from a timing or sign-off report, a design review finding or a failing test, and the run record that gives
it. Coverage (90% of lines and branches) and the mutant run are part of CI.

Data flow
---------

The channelizer delivers one 32-bit word of two complex samples per ``clk_smp`` cycle at four samples per symbol,
which is one sample per ``clk_core`` cycle and 21.25 Msym/s. The sample domain time-stamps each word and compares the
time with the armed descriptor. Tagged words enter the core on a single-cycle path. Capture writes each accepted
burst into the sample buffer, and the O&M estimator sums each block of the burst as it arrives. A shared vectoring
CORDIC turns each block sum into an angle. The estimate table unwraps the angles from block to block, and a
smoother averages them over the window. Lane 1 interpolates every symbol of the burst at the smoothed timing and
feeds the VV estimator, whose block sums pass the CORDIC again. Lane 2 interpolates the same symbols again, once the
smoothed phase of their block is known, derotates them, and the symbol output rounds them to 8 bits and sends them.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``sample_input``
     - ``clk_smp``
     - input register, word time, compare with the armed descriptor, word tags
   * - ``capture``
     - ``clk_core``
     - takes tagged words, admits or drops bursts, writes rows of four words
   * - ``descriptor_queue``
     - ``clk_core``
     - armed descriptor and a four-entry queue behind it, field rules, ``MODE`` snapshot
   * - ``buffer_control``
     - ``clk_core``
     - ring of rows and estimate entries, list of bursts in the block
   * - ``om_estimator``
     - ``clk_core``
     - O&M block sums and their request queue
   * - ``cordic_vector``
     - ``clk_core``
     - sequential vectoring CORDIC, fixed priority for VV requests
   * - ``estimate_table``
     - ``clk_core``
     - 64 block entries, unwrapping, smoothing on request
   * - ``replay_control``
     - ``clk_core``
     - lane passes over the bursts, bank addresses, read-capture registers, zero masks
   * - ``farrow_lane``
     - ``clk_core``, gated
     - sample selection, cubic Farrow interpolation
   * - ``vv_estimator``
     - ``clk_core``
     - M-th power and block sums of lane 1
   * - ``derotator``
     - ``clk_core``
     - pipelined rotation of lane 2
   * - ``symbol_output``
     - ``clk_core``
     - rounding, tags, 32-entry FIFO, result push
   * - ``event_counters``
     - ``clk_core``
     - saturating counters of the ``STATUS`` events
   * - ``apb_regs``
     - ``clk_apb``
     - register file and result read side
   * - ``result_fifo``, ``config_sync`` (two instances)
     - both
     - eight-entry Gray-pointer FIFO, and handshakes for the configuration (APB to core) and the status (core to
       APB)
   * - ``fwd_passthrough``
     - ``clk_fwd``
     - two 68-bit ranks

Signal processing
-----------------

The arithmetic below is exact. All values are two's complement integers, ``>>>`` is an arithmetic right shift
(rounding toward minus infinity), ``mod`` gives a result from 0 to the modulus minus 1, and ``sat(v, k)`` limits
``v`` to ``-k`` ... ``k``. ``wrap(v, P)`` is ``v`` reduced modulo ``P`` to the range ``-P/2`` to ``P/2 - 1``.
The reference model in ``model/`` implements these formulas, and the RTL matches it bit for bit.

Burst and blocks
~~~~~~~~~~~~~~~~

A burst of ``N`` symbols holds the samples ``x[0]`` to ``x[4N-1]``, where sample ``2w`` and ``2w+1`` come from word
``w`` of the burst. Samples outside this range read as zero. The block length ``B`` is 32, 64 or 128 symbols and the
burst has ``K = max(1, floor(N / B))`` blocks. Block ``j`` holds symbols ``jB`` to ``jB + B - 1``, except the last
block, which runs to symbol ``N - 1`` and so holds from ``B`` to ``2B - 1`` symbols, or ``N`` when ``N < B``.
Adding the remainder to the last block keeps a short tail from carrying the same weight as a full block.

Timing estimate
~~~~~~~~~~~~~~~

For block ``j`` the O&M sums run over samples ``n`` from ``4jB`` to the block's last symbol times 4 plus 3::

    m[n]   = I[n]^2 + Q[n]^2
    Re     = sum of m[n] for n mod 4 = 0, minus sum of m[n] for n mod 4 = 2
    Im     = sum of m[n] for n mod 4 = 3, minus sum of m[n] for n mod 4 = 1

These are the real and imaginary parts of the sum of ``m[n] (-j)^n``, held in 26 bits. The CORDIC gives
``theta = atan2(Im, Re)`` in units of 1/65,536 turn (see `CORDIC`_). The raw timing is
``tau = ((-theta) mod 65536) >>> 4``, from 0 to 4,095 in units of 1/1,024 sample, which covers 0 to 4 samples.

Phase estimate
~~~~~~~~~~~~~~

Lane 1 gives ``y6 = (yI, yQ)`` for every symbol of the burst at the smoothed timing (see `Interpolation`_). The VV
estimator scales it and raises it to the M-th power::

    a       = sat((yI * 43 + 128) >>> 8, 127)        b = the same for yQ
    sq(u,v) = (u*u - v*v, 2*u*v)
    p1      = sq(a, b) >>> 6                          (each part)
    p2      = sat(sq(p1) >>> 7, 2047)                 (each part)
    p3      = sat(sq(p2) >>> 7, 2047)                 (each part, 8PSK only)

The block sum is ``Z = -(sum of p2)`` for QPSK and ``Z = sum of p3`` for 8PSK, in 24 bits. The fixed shifts
assume the level that the channelizer's gain control delivers: a symbol amplitude from 64 to 127 at the pulse
peak. Below it the truncated powers lose the phase, by 0.9 degrees for 8PSK at an amplitude of 64 and 11.5 degrees
at 48, and for QPSK by 10 degrees at 32. The constellation has its
points at odd multiples of 45 degrees for QPSK and at multiples of 45 degrees for 8PSK, so Z points at M times the
carrier phase. The CORDIC gives ``theta`` of Z, and the raw phase is ``phi = theta >>> 2`` for QPSK and
``theta >>> 3`` for 8PSK, with theta taken as a signed 16-bit value. phi is in 1/65,536 turn and is known modulo
``P = 65536 / M`` (16,384 or 8,192). The M-fold ambiguity is resolved downstream of the block.

Unwrapping
~~~~~~~~~~

Both estimates are unwrapped from block to block of one burst before they are averaged. Each timing step can
add up to 2,047, so 18 bits hold the timing of 32 blocks whatever the input, a burst of noise included::

    timing:  ut[0] = tau[0]          ut[j] = ut[j-1] + wrap(tau[j] - ut[j-1], 4096)       (18 bits)
    phase:   up[0] = phi[0]          up[j] = up[j-1] + wrap(phi[j] - up[j-1], P)          (20 bits, modulo 2^20)

The first timing value is taken from 0 to 4 samples, which the descriptor's start rule centres on the nominal
position of symbol 0 (Azurite-BDM interface, Descriptors). A noisy first estimate makes the whole burst slip by a
symbol only when the true timing lies within the estimate's noise of 0 or 4 samples, that is nearly half a symbol
from the nominal position. At 15 dB and a true timing of 0.08 samples the reference model's first block wrapped in
15%, 7% and 1.3% of 300 trials at blocks of 32, 64 and 128 symbols. Unwrapping follows a drift across a symbol
boundary, and the integer part of the timing moves the lane's sample address.

Phase unwrapping holds while the carrier phase moves less than ``1 / (2M)`` turn between the centres of
neighbouring blocks. The last block can hold up to ``2B - 1`` symbols, so its centre can lie ``1.5B`` symbols from
the one before, and the tolerated carrier offset is below ``1 / (3MB)`` cycles per symbol: 0.0026, 0.0013 and 0.00065
for QPSK at blocks of 32, 64 and 128 symbols, and half of these for 8PSK. Estimation noise takes part of this
margin, and the ``modes`` run uses half of the limit. The derotation phase is constant over a block, which leaves
a phase error of up to ``f B / 2`` turn at the block edges for an offset ``f``. Larger offsets need shorter blocks.

Smoothing
~~~~~~~~~

The window ``W`` is 1, 3, 5 or 7 blocks and ``h = (W - 1) / 2``. Near the ends of a burst the window is shortened
equally on both sides, ``hj = min(h, j, K - 1 - j)``, so that every average is centred on its own block. With
``R = (65536, 21845, 13107, 9362)`` for ``hj`` = 0 to 3::

    St[j] = sum of ut[i] for i = j - hj to j + hj
    Tt[j] = (St[j] * R[hj] + 32768) >>> 16                                   (18 bits)
    Sp[j] = sum of wrap(up[i] - up[j], 2^20) for i = j - hj to j + hj
    Tp[j] = (up[j] + ((Sp[j] * R[hj] + 32768) >>> 16)) mod 65536             (16 bits)

Tt is the smoothed timing in 1/1,024 sample and Tp the smoothed phase in 1/65,536 turn. ``Tt[0]`` and ``Tp[0]``,
and those of the last block, are single-block estimates. A cut-off window would
average blocks that all lie on one side of an end block, which turns a carrier offset into a phase error of up to
1.5 blocks of drift there.

Interpolation
~~~~~~~~~~~~~

Symbol ``k`` of block ``j`` is interpolated at ``t = 4096 k + Tt[j]`` in 1/1,024 sample, with ``n = t >>> 10`` and
``mu = t mod 1024``. The four samples ``x[n-1]`` to ``x[n+2]`` (I and Q alike, zero outside the burst) give the
cubic Lagrange interpolator in Farrow form, scaled by 6::

    A  = -x[n-1] + 3 x[n] - 3 x[n+1] + x[n+2]
    Bc = 3 x[n-1] - 6 x[n] + 3 x[n+1]
    C  = -2 x[n-1] - 3 x[n] + 6 x[n+1] - x[n+2]
    D  = 6 x[n]
    t1 = ((A * mu) >>> 10) + Bc
    t2 = ((t1 * mu) >>> 10) + C
    y6 = ((t2 * mu) >>> 10) + D                                              (14 bits)

Lane 1 and lane 2 compute the same ``y6`` for the same symbol.

Derotation
~~~~~~~~~~

Lane 2 rotates ``(x, y) = y6`` by ``z = wrap(-Tp[j], 65536)`` with a CORDIC in 16-bit arithmetic. If ``z > 16384``
the input is first turned by 90 degrees, ``(x, y) = (-y, x)`` and ``z = z - 16384``; if ``z < -16384``, by -90
degrees, ``(x, y) = (y, -x)`` and ``z = z + 16384``. Then for ``i`` = 0 to 11::

    if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]

The soft symbol is ``sat((x * 26 + 128) >>> 8, 127)`` for I and the same of y for Q. The factor 26/256 removes the
interpolator's scale of 6 and the CORDIC gain of 1.6468 to within 0.4%.

CORDIC
~~~~~~

``ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)``, the arctangent of 2^-i in
1/65,536 turn, rounded. The vectoring CORDIC works on 28-bit values. If ``X < 0`` the vector is negated and the
angle starts at 32,768, otherwise at 0. Then for ``i`` = 0 to 15::

    if Y >= 0:  X, Y, angle = X + (Y >>> i), Y - (X >>> i), angle + ATAN[i]
    else:       X, Y, angle = X - (Y >>> i), Y + (X >>> i), angle - ATAN[i]

and ``theta = angle mod 65536``. Inputs are the 26-bit O&M sums and the 24-bit VV sums, sign-extended.

Edge symbols
~~~~~~~~~~~~

A sample outside the burst reads as zero, so an edge symbol never takes another burst's samples. The error on the
first or last symbol is then the missing samples times their Lagrange weights. With ``mu`` = 0.5 the weight of
``x[n-1]`` and of ``x[n+2]`` is -0.0625 and that of ``x[n+1]`` is 0.5625. At a timing of 0.5 samples symbol 0 loses
``x[-1]``, an error of at most 6.25% of full scale. At 3.5 samples the last symbol loses ``x[4N]`` and ``x[4N+1]``,
up to 62.5% of full scale, which the turbo decoder sees as one weak symbol. Timings from 1 to 2 samples lose nothing.

Buffer and replay
-----------------

Sample buffer
~~~~~~~~~~~~~

The eight SRAMs form two sets of four banks, 512 rows of one 32-bit word each. The buffer is one ring of 1,024 rows:
row ``r`` lies in set ``r div 512`` at address ``r mod 512``, and word ``c`` of a row lies in bank ``c``. Each burst
starts at a new row. Word ``w`` of a burst lies in row ``base + w div 4`` (modulo 1,024) and bank ``w mod 4``. A
lane addresses the four words ``w0`` to ``w0 + 3``, one in each bank, with ``w0 = (n - 1) >>> 1``. The three
words ``w0`` to ``w0 + 2`` already hold the four taps, so the bank of ``w0 + 3`` is not read. The words may lie in
two rows, and at the end of the ring in two sets. A bank whose word lies outside the burst is not read.

Capture collects four words and writes the row through port 0 of its set in one cycle, with the bank enables of the
words that belong to the burst. Lane 1 reads through port 1 of each bank, and lane 2 through port 0. Lane 2 waits one
cycle when capture writes the set that it needs. With one lane, both passes read through port 1.

Rows are released as lane 2 passes them, four rows (16 words) behind the newest symbol that it has issued,
because the smoothed timing of the next block may lie a few samples earlier. Capture never writes a row that is not released. If it would, the burst is
abandoned, counted as dropped, and skipped by replay. A burst is admitted at its first word when a burst slot (eight
in the block), the estimate entry of its block 0 and room in the timing request queue are free. Its ``K`` entries
follow each other in a ring of 64, and it takes the entry of block ``k`` with the last row of block ``k - 1``. A
burst that finds that entry still held is abandoned in the same way as one that reaches a row in use.

A burst holds its entries and its slot until lane 2 has issued its last symbol. With bursts of ``N`` >= 128 symbols
back to back, each burst's replay takes at most ``2N + 2K + 150`` cycles against ``4N`` cycles of capture, so a
burst that waits behind a longer one ends no later than that one's bound, and no burst is held longer than
2 x 1,024 + 2 x 32 + 150 = 2,262 cycles after its last word (Latency budget). In that time at most 566 symbols arrive
behind it. At 32-symbol blocks, where a burst takes the most entries, the held bursts therefore need at most
32 + 18 + 1 = 51 entries, 1,024 + 566 = 1,590 of the ring's 2,048 symbols, and seven of the eight slots (the oldest
burst, at most five of 128 symbols behind it and the one being captured).

Estimation and replay order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing request of a block is issued when its last word has been summed, and waits in a four-entry queue for the
CORDIC. The VV request of a block is issued when lane 1 has passed its last symbol. VV requests have priority at the
CORDIC, because lane 2 waits for them. The estimate table writes each result into the burst's entry for that block,
unwrapped against the entry before it.

Lane 1 starts a burst when the burst's capture is complete and the timing of its first block is known, and runs its
blocks in order. Before each block it obtains ``Tt[j]`` from the smoother, which waits until ``ut`` is valid for
blocks up to ``j + hj``. Lane 2 starts block ``j`` only when ``Tt[j]`` and ``Tp[j]`` are known, which needs ``up`` of
blocks up to ``j + hj``. Its lag behind lane 1 therefore follows the estimation latency and the window, and never
reads an invalid entry. With one lane the passes alternate by burst: pass 1 of a burst, then pass 2 of the same burst.

Each lane issues one symbol per cycle. Lane 2 issues a symbol only when the 32-entry output FIFO has room for it and
for every symbol already in its pipeline, so backpressure on ``sym_ready`` stops lane 2 at issue and never inside the
pipeline. Lane 1 stops at issue when the VV request of a finished block cannot yet be queued.

A burst's result (its ``RESULT0`` and ``RESULT1`` fields) is pushed into the result FIFO when its last symbol is
transferred on the symbol port. Its entries and its slot are released when lane 2 has issued its last symbol.

Latency budget
~~~~~~~~~~~~~~

Lane 2's pipeline, from issue to the output FIFO, is at most 30 cycles deep, so that the 32 credits of the FIFO
let it issue one symbol per cycle while ``sym_ready`` is high.

For a burst of ``N`` symbols, lane 1 starts at most ``L1 = 70`` cycles after the burst's last word: the last timing
request may wait for one VV request (20 cycles), takes one CORDIC pass (20 cycles), is unwrapped, and the smoother
needs up to 11 cycles for ``Tt[0]``. Lane 2 starts block ``j`` once lane 1 has passed the last symbol of block
``j + hj`` and that block's VV result has passed the CORDIC and the smoother, which is at most 60 cycles after. Its lag
behind lane 1 is therefore at most the symbols of blocks ``j`` to ``j + hj`` plus 60, and it also waits one cycle
for each capture row write into its set, one cycle in eight at most. Lane 2 of a burst of 128 symbols at ``B`` = 128
ends at most 70 + 128 + 60 + 128 x 9 / 8 + 30 = 432 cycles after the burst's last word, and lane 1 is free for the
next burst after 198. The next burst of 128 symbols ends its capture 512 cycles after this one, so bursts of 128
symbols are sustained with two lanes. With one lane, as built, both passes run on the one lane in turn and read
through port 1, so capture never delays them. Pass 1 starts at most 70 cycles after the burst's last word and takes
``N`` cycles and one cycle between blocks. Pass 2 starts block 0 at most 60 cycles after pass 1 has issued its last
symbol and takes ``N`` cycles and one cycle between blocks, and each change of pass takes at most 10 cycles of the
lane's sequence. The lane is therefore free for the next burst at most ``2N + 2K + 150`` cycles after the burst's
last word, 414 cycles at ``N`` = 128 with 32-symbol blocks, against the 512 cycles that the next 128-symbol burst
takes to capture, so bursts of 128 symbols are sustained with one lane. The testbench's ``workload`` run streams 100
back-to-back bursts of 128 symbols and delivers 21.25 Msym/s at the symbol port with one lane, with burst-slot and
ring occupancy flat from the first half of the run to the second.

With ``sym_ready`` high and the block otherwise idle, these bounds give the latency of a burst at the symbol port,
counted in ``clk_core`` cycles after its last word:

.. list-table::
   :header-rows: 1

   * - lanes
     - first symbol
     - last symbol
   * - 1
     - ``170 + N + K``
     - ``180 + 2N + 2K``
   * - 2
     - ``160 + n0``
     - the larger of ``160 + n0 + 9N/8 + K`` and ``160 + N + K + 9T/8 + h + 1``

Here ``n0`` is the number of symbols in block 0 and ``T`` the number in the last ``h + 1`` blocks (in all ``K``
blocks when ``K`` is smaller), which lane 2 can start only once lane 1 has passed the burst's last symbol. With two
lanes, lane 2 takes a burst as soon as its capture has ended, beside lane 1.

Size and lane count
~~~~~~~~~~~~~~~~~~~

The first synthesis (ORFS with the project's settings, sky130hd) gave 82,758 cells without the SRAMs with two lanes
and 69,551 with one, of which 3,128 and 3,029 are buffers and ties (run r01). One lane comes nearer to the estimate of
about 38,000 cells in the Azurite-BDM requirements and still sustains the full input rate on 128-symbol bursts, so
``LANES`` is 1. The specified function does not fit the estimate, and nothing is padded or cut to meet it: the
planned size is corrected to about 69,000 cells with one lane, which the locked planned size of 76,000 cells covers.
The synthesis of the frozen RTL gives 69,235 cells (2.82 mm2 with the SRAMs), by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``estimate_table``
     - 13,440
     - 135,000
   * - ``farrow_lane``
     - 11,784
     - 71,400
   * - ``vv_estimator``
     - 11,207
     - 62,500
   * - ``derotator``
     - 8,506
     - 47,200
   * - ``om_estimator``
     - 4,331
     - 29,200
   * - ``symbol_output``
     - 3,939
     - 51,000
   * - ``replay_control``
     - 3,069
     - 27,900
   * - ``cordic_vector``
     - 2,892
     - 15,800
   * - ``buffer_control``
     - 2,835
     - 29,100
   * - ``sample_input``
     - 1,596
     - 11,800
   * - ``result_fifo``
     - 1,564
     - 20,500
   * - ``descriptor_queue``
     - 950
     - 13,000
   * - ``event_counters``
     - 886
     - 6,600
   * - ``apb_regs``, ``config_sync`` and ``status_sync``
     - 1,508
     - 12,900
   * - ``capture``
     - 477
     - 7,700
   * - ``fwd_passthrough``, clock muxes, synchronizers, SRAM wrappers and top-level logic
     - 251
     - 4,000

Descriptor arming
~~~~~~~~~~~~~~~~~

The core arms the head of the descriptor queue by setting ``arm_valid`` with the start, the word count and a
sequence bit. The sample side takes an arm when its start time arrives or when it is late, and answers with the
sequence bit of the arm that it took. The core sees the answer and arms the next descriptor within two sample
words. The sample side clears its bit when either domain is in reset, and each new arm carries the inverse of the
bit last returned, so a new arm is pending from its first cycle whatever a reset did to either bit. While a burst is being
captured, the armed descriptor is late when its start equals the time of a word of that burst. Otherwise it is
late when a word arrives up to ``F / 2`` words after its start. ``FRAME_LAST`` takes effect at the next word with
``smp_sync``, so a change by a write or by ``apb_presetn`` never moves the frame in the middle.

Clock domains and crossings
---------------------------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - ``clk_smp`` to ``clk_core``: word, tags, handshake state
     - timed single-cycle path. Words enter through at most a two-input mux. A toggle bit marks each new word,
       because the core samples each sample-domain register twice
   * - ``clk_core`` to ``clk_smp``: armed descriptor, ``FRAME_LAST``, core reset
     - timed single-cycle path. Each arm carries a sequence bit, and the sample side answers with the sequence bit
       of the arm that it took
   * - ``clk_core`` and ``clk_apb``: configuration and status
     - ``config_sync`` handshake, one toggle request and one toggle acknowledge through ``sync_2ff``, data held
       stable while the request is open
   * - ``clk_core`` to ``clk_apb``: results
     - ``result_fifo`` with Gray pointers through ``sync_2ff``
   * - reset ports and the resets of the other side of a crossing
     - ``reset_sync`` and ``sync_2ff``
   * - ``clk_fwd``
     - none. The pass-through has no path to another domain

The timed crossings between ``clk_smp`` and ``clk_core`` carry, in both directions, an uncertainty of 0.834 ns for
setup and 0.534 ns for hold, which is the 0.35 ns and 0.05 ns of every clock plus 0.484 ns for the skew that the
chip may leave between the two clock pins (Integration notes, Clocks).

A reset of either ``clk_core`` or ``clk_apb`` clears both halves of ``result_fifo`` and of both ``config_sync``
instances. Each half takes the other domain's reset through a ``sync_2ff`` in its own domain and applies it as a
synchronous clear, in addition to its own reset.

Scan chains
-----------

Every flip-flop except the first stage of each synchronizer is a scan flip-flop whose SCE pin is driven by
``scan_en``. The chains are stitched after global placement (``flow/scripts/scan_stitch.tcl``). There are eight
chains, from ``scan_in[i]`` to ``scan_out[i]``, and their lengths differ by at most one flip-flop.

Within a chain the flip-flops of one clock domain are contiguous. The domains follow the order clk_fwd, clk_apb,
clk_smp, clk_core, and within a domain the order follows placement. Where a chain passes from one domain to the next,
a lockup latch (``sky130_fd_sc_hd__dlxtn_1``, named ``scan_chain<i>_lockup<k>``) is clocked by the launching
domain's clock. It is transparent while that clock is low, so it holds the shifted bit through the capturing
flip-flop's edge and adds no shift cycle. The stitching stage writes the order of every chain to a file beside its
database, which is the reference for chain lengths.

To shift, ``scan_mode`` and ``scan_en`` are held high, every reset input is held high, and ``scan_clk`` runs at
25 MHz or less. A bit applied to ``scan_in[i]`` appears at ``scan_out[i]`` after as many rising edges as chain ``i``
has flip-flops. In functional mode each ``scan_out[i]`` follows the last flip-flop of its chain.

Floorplan
---------

The outline follows from the eight SRAM columns and 45% starting utilization, counted as standard cells and SRAMs
over the core. Each SRAM is 683.1 um by 416.54 um and blocks met1 to met4, and met5 carries no signals, so signals
cross a column only through its channels.

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derivation
   * - core height
     - 2,113.44 um
     - 10 um margin, 80 um south channel, four SRAMs of 416.54 um with three 80 um channels (rounded up so that each
       SRAM top edge lies 0.62 um above a multiple of 6.9 um, where the SRAM's obstructions end on a global-route
       cell boundary), and the 120 um north channel
       for the pass-through bus, rounded to rows of 2.72 um
   * - core width
     - 2,967.46 um
     - (545,458 + 2,276,308) um2 of cells and SRAMs from the first synthesis with one lane, over 0.45 of the core
       height, rounded to sites of 0.46 um
   * - die
     - 2,987.70 um by 2,135.20 um
     - 10 um margin on each side, 1.40:1
   * - SRAM columns
     - set 0 at x = 70.4 um, set 1 at x = 2,234.2 um
     - a 60 um strip outside each column for the west and east port nets
   * - centre band
     - about 1,480 um
     - the width between the columns

Within a column the SRAMs alternate R0 and MX (set 1 mirrored, MY and R180), so facing edges carry the same port
and the outer channels take the lighter port-1 edges. The flow places the columns by query on the SRAM master and
the ``u_sram_s<set>_b<bank>`` names, and stops on an SRAM outside the core, off the manufacturing grid or
overlapping another. Soft blockages keep general logic out of the channels. During global placement exclusive
regions hold each SRAM column's read-capture registers and drivers beside it (their ``dout`` pins allow 27.6 fF),
the units in data-flow order across the centre band, and the descriptor queue, and the register file with the result FIFO, the handshakes and the event
counters, under their north pins. The pass-through ranks are fixed beside the ``fwd_in`` and ``fwd_out`` pins at the north ends of the west and
east edges, so the bus crosses the die in the north channel.

Pins follow the ports table of the interface manual: ``fwd_in`` and ``fwd_out`` at the north ends of the west and
east edges, ``smp_*`` and ``sym_*`` at their south ends, the descriptor port, clocks and resets and the APB port
along the north edge with the clocks at its centre, and the scan ports at the centre of the south edge. Signals use
met1 to met4.

Stage budget
------------

A clk_core stage has at most 8.5 ns of slow-corner logic and wire before derating. The period of 11.764 ns less
0.35 ns of uncertainty, about 0.78 ns of scan-flop clock-to-output and 0.47 ns of setup leaves 10.16 ns. With the 5%
late derate, 8.5 ns of logic takes 8.93 ns, which leaves 1.23 ns for up to 0.6 ns of skew and the derate on the
clock paths (5% of 3.5 ns early and late, 0.35 ns).

Clocking
--------

Each functional clock enters through a ``clock_mux`` that selects ``scan_clk`` in scan mode. The muxes are set in
the top rows under their own clock pins, because the placer pulls them toward their loads and the port then drives a
run of a millimetre or more, and they are taken to mux2_8, since mux2_4 took 0.66 ns at ss into the first trunk
level. The budget for clk_core's insertion delay is 0.5 ns for the port and mux, 2.3 ns for a
placed trunk and 0.6 ns for the leaves, 3.4 ns against the limit of 3.5 ns.

The trunk is built by ``flow/scripts/clock_trunk.tcl`` before the tree builder runs.

* Eight clkbuf_16 beside the mux each take one eighth of the registers, split at the median across the longer
  side. Each trunk level below splits its part in four, with one buffer for each quarter driving a single run to
  the quarter's centroid, so every tap sits at the same depth. A part wider than 600 um (width plus height) is
  split again, down to 60 registers.
* The two lane clock gates stand beside the mux. A gate with more than one tap's worth of registers drives two
  buffers beside it, one run to each half of its registers, and each half is split in four and then at the gaps
  between its register groups, down to groups within 300 um of at least 8 registers. A tap then never joins the
  read-capture registers of two SRAM edges, as a split at the median did (930 um apart in run r14). A smaller gate
  drives one buffer for its registers.
* The 16 SRAM clock pins are taken off the tree builder and grouped within 250 um. Each group has a branch buffer
  beside the nearest tap parent, driven by a run buffer of its own beside a feed buffer at the mux, so that the
  feed net stays short. Delay buffers beside the pins bring them within 0.1 ns of the registers' median arrival
  at ss.
* The tree builder builds the leaf trees under the tap nets, the two clk_fwd branches and the clk_smp and clk_apb
  roots, in clusters of at most 28 registers within 150 um, with the trunk buffers and muxes held in place. Clusters
  of 40 within 200 um gave 150 to 170 ps of slew at tt.
* The tree builder sets each leaf buffer at a branch point of its tree, which put the pass-through ranks' leaf
  buffers 840 to 1,020 um from their registers (run r14). A leaf buffer farther than 150 um from the centre of its
  registers is therefore set there, and a leaf whose registers span more than 300 um (width plus height) is split
  at its widest gaps, with a copy of the leaf buffer, fed from the same input, for each further group. This holds
  for the leaves under the clk_core taps as well, since a lane leaf over five SRAM drivers 429 um apart gave
  192 ps of clock slew at tt (run r27).
* A tap whose registers see the clock more than 0.2 ns before the latest tap's gets a delay buffer at the far end
  of its run. A delay that makes its tap later than the latest tap is taken out again, and that tap stays early,
  because the first delay at the end of a slow lane run adds up to 0.36 ns and such taps set clk_core's insertion
  (run r27).
* A trunk, SRAM or clk_fwd run longer than 1,200 um takes a repeater at its middle. Lane runs take none, because
  the lanes set the latest arrival.
* Clock nets route on the default width and spacing. Incremental routing in the routed repair redraws the wires of a
  wider rule at the default width and breaks the nets, and a double-width rule would save only a few picoseconds on
  an 800 um run.
* Clock nets lose the diodes of the global route stage in the routed repair and are routed again, and the diode
  rounds on the routed wires put a diode back only beside a gate that is still over the rule. The global route
  stage places its diodes with a 50% margin in each of its three sessions, which left 42 on one lane leaf and took
  it to 0.303 pF (run r29, 0.061 pF in run r31).

clk_smp's tree is delayed at its root, one clkbuf_8 at a time, until the mean difference between the clk_core and
clk_smp arrivals at the crossing flops is under 0.15 ns at ss, measured with ``scan_mode`` held low. The clk_fwd mux
drives one clkbuf_16 beside it for each rank, and each drives its own run, through a repeater at its middle, to the
centre of that rank's registers. The clk_fwd reset synchronizer and the chain-0 lockup latch that clk_fwd clocks are
set beside rank 1, so that they share its leaves. clk_apb gets a plain tree from the tree builder. ``scan_clk`` is
buffered by a clkbuf_8 inside the core edge below its pin. In shift every tree runs from ``scan_clk``, and the clk_apb
and clk_fwd trees are the shortest. Their roots are therefore delayed, clk_apb's by clkdlybuf4s50_2 cells and
clk_fwd's by clkdlybuf4s25_1 cells, each beside the tree's first buffer, until the latest register is within 0.5 ns
(clk_apb) or 0.75 ns (clk_fwd) of clk_core's median register at ss. Without them the clk_apb registers were 1.384 ns
early against the mean of the port registers in shift (run r11) and the clk_fwd ranks 1.328 ns (run r27), over the
1.2 ns allowed. The smaller clk_fwd cell and the wider tolerance keep the ranks between that limit and the 3.5 ns
insertion limit, since one clkdlybuf4s50_2 adds about 0.95 ns at ss. ``scripts/clock_report.tcl``
measures insertion delay and skew per clock and the clk_smp to clk_core skew at the crossing flops, in both modes at
the three corners.

Power grid
----------

The grid has met1 rails under the rows, met4 straps of 1.6 um at a pitch of 55.2 um upright and met5 straps of 1.6 um
at a pitch of 27.2 um across the core, each pitch holding one VDD and one VSS strap. Over the SRAMs only the met5
straps run, joined to the SRAMs' met4 supply rings. The grid is fed at the ends of the met5 straps on the west and
east edges. The met4 pitch leaves 53.6 um of every 55.2 um to signal tracks.

The limit is 3% of 1.8 V, 54 mV, on each rail at the typical corner. For an estimate, the eight SRAMs take 8 mW each
and the logic was taken as 60 mW, about 125 mW or 69 mA. The 77 met5 straps of each net share that current. A strap
of 1.6 um over the 2,988 um width has 53 ohm at 0.0285 ohm per square, and with its load spread evenly and both
ends fed, the drop at its middle is 0.9 mA x 53 ohm / 8, 6 mV. The met4 straps and rails between met5 straps add a
few millivolts, so the drop is estimated at about 0.6%, well inside the limit. The sign-off run measures it from
the workload's activity, with the feed points at the met5 strap ends listed in ``signoff/power_sources.toml``;
run r07 gave 0.40% on each rail (7.3 mV on VDD, 7.1 mV on VSS).
