Azurite-BDM interface
=====================

This manual gives what is seen at the ports and in the registers of ``azurite_bdm``. The block receives sample words
from the channelizer, captures the bursts that descriptors announce, and delivers soft symbols to the turbo decoder.
Every rule that the testbench checks is stated here once. Signal processing and the internal units are described in
the Azurite-BDM specification.

Ports
-----

All ports are synchronous to the clock named in the table. Every reset is active low.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 85 MHz
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 42.5 MHz, edge-aligned with ``clk_core``
   * - ``clk_fwd``
     - in
     - 1
     -
     - forward-link clock, 80 MHz, asynchronous
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 25 MHz, used only with ``scan_mode`` = 1
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_fwd_n``, ``apb_presetn``
     - in
     - 1 each
     -
     - resets of the four domains, see `Resets`_
   * - ``smp_valid``, ``smp_sync``, ``smp_data``
     - in
     - 1, 1, 32
     - ``clk_smp``
     - sample words, see `Sample words`_
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 64, 1
     - ``clk_core``
     - burst descriptors, see `Descriptors`_
   * - ``sym_valid``, ``sym_data``, ``sym_ready``
     - out, out, in
     - 1, 32, 1
     - ``clk_core``
     - soft symbols, see `Symbols`_
   * - ``fwd_in``, ``fwd_out``
     - in, out
     - 68, 68
     - ``clk_fwd``
     - forward-link pass-through, see `Forward-link pass-through`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 1, 1, 1, 12, 32, 4, 3
     - ``clk_apb``
     - APB4 requester signals
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``clk_apb``
     - APB4 completer signals, see `Registers`_
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - ``scan_clk``
     - scan test. ``scan_mode`` and ``scan_en`` are held at 0 in functional operation

Valid/ready handshakes follow the usual rule. A transfer takes place on a rising edge of ``clk_core`` at which both
valid and ready are high. ``sym_valid`` and ``sym_data`` are held stable until the transfer. ``desc_ready`` can
fall without a transfer, for example when the queue is flushed by a sample-domain reset.

Sample words
------------

A word is taken on each rising edge of ``clk_smp`` at which ``smp_valid`` is high. A word holds two complex samples
in two's complement.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - I of the earlier sample (sample 2w)
   * - [15:8]
     - Q of the earlier sample
   * - [23:16]
     - I of the later sample (sample 2w + 1)
   * - [31:24]
     - Q of the later sample

Words carry a time stamp that counts valid words. The word with ``smp_sync`` high has time 0, and each later valid
word has the time of the previous one plus 1, returning to 0 after the time ``FRAME_LAST``. After ``rst_smp_n`` the
time is unknown until the first word with ``smp_sync`` high, and no burst starts before it.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - rule
   * - [12:0]
     - burst id
     - any value
   * - [36:13]
     - start time ``S``, in sample words
     - at most ``FRAME_LAST``
   * - [47:37]
     - length ``N``, in symbols
     - 1 to 1,024
   * - [48]
     - kind, 0 for a TDMA burst, 1 for an SCPC segment
     - any value
   * - [63:49]
     - reserved
     - zero

A descriptor that breaks a rule is accepted on the port, counted in ``DESC_INVALID`` and dropped. A valid descriptor
enters a four-entry queue together with a snapshot of ``MODE`` taken at its transfer. The burst occupies the ``2N``
words with times ``S`` to ``S + 2N - 1``, counted across a return to 0 and across ``smp_sync``. The first symbol's
nominal centre is the first sample of word ``S + 1``, so that the true position of symbol 0 may lie anywhere from
two samples before it to two samples after it (the timing range 0 to 4 samples of the specification).

The head of the queue moves into the armed descriptor, which is compared with the sample words, and four more
descriptors can wait in the queue behind it, so up to five descriptors can be waiting for their start at once.
Descriptors are served strictly in order. A descriptor that finds no descriptor queued or armed is compared with
every word taken at the port from the ``clk_core`` edge of its transfer on. The armed descriptor is dropped as
late, and counted in ``DESC_LATE``, when its start falls on a word of the burst being captured, or, with no burst
in capture, when a word arrives whose time lies from 1 to ``F / 2`` words after ``S`` (modulo
``F = FRAME_LAST + 1``). A start that lies more than ``F / 2`` words behind the current time belongs to the next
frame and is waited for. The next descriptor is armed while the current burst is being captured, so that a burst
may start at the word after the last word of the previous one.

``FRAME_LAST`` takes effect at the next word with ``smp_sync``. Until then, a descriptor whose start lies above the
old ``FRAME_LAST`` passes the field rule but is compared with the old frame, in which its start never comes. It is
dropped as late at the latest at the word with ``smp_sync``, because that word is still compared with the old
frame. It is compared with the new frame instead when it is armed only after that word, or when a burst is being
captured at that word.

A burst that finds no room when its first word arrives is dropped whole and counted in ``BURSTS_DROPPED``. Room means
a free burst slot (eight bursts in the block at once), a free estimate entry for its first block, and at most two
queued timing requests. A burst whose capture would overwrite words that replay still needs, or that finds the
estimate entry of a later block still in use, is abandoned at that word and counted in ``BURSTS_DROPPED``. No output
is produced for a dropped burst. A burst that the core drops or abandons still counts as the burst being captured
for the late rule, up to its last word.

``desc_ready`` is high when the queue has a free entry, ``CONTROL.ACCEPT`` is 1, the core and sample domains are out
of reset, and the configuration has been reloaded after the last ``rst_core_n`` or ``apb_presetn``.

The channelizer's gain control is expected to hold the symbol amplitude between 64 and 127 at the pulse peak,
where the carrier phase estimate has its stated accuracy (Azurite-BDM specification, Phase estimate).

Symbols
-------

Each burst that is not dropped leaves as exactly ``N`` transfers on the symbol port, in the order of its symbols and
in the order in which the bursts were announced.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - soft I, two's complement, -127 to 127
   * - [15:8]
     - soft Q, two's complement, -127 to 127
   * - [28:16]
     - burst id
   * - [29]
     - first symbol of the burst
   * - [30]
     - last symbol of the burst
   * - [31]
     - modulation, 0 for QPSK, 1 for 8PSK

A burst of one symbol has both flags set. The soft values are defined bit for bit by the specification's signal
processing chain, and the bit-exact reference model gives them.

Forward-link pass-through
-------------------------

``fwd_out`` is ``fwd_in`` delayed by exactly two rising edges of ``clk_fwd``, and it is 0 while ``rst_fwd_n`` is
asserted. Counting ``clk_fwd`` edges from the release, ``fwd_out`` is 0 just after the first three edges. From just
after the fourth edge, or the fifth when the release meets the synchronizer, it carries the ``fwd_in`` taken at the
edge before.

Registers
---------

The APB4 completer has no wait states: ``apb_pready`` is high in the access phase of every transfer whose setup
phase ends at the third ``clk_apb`` edge after ``apb_presetn`` is released or later, and low while it is asserted.
A transfer whose setup phase ends earlier gets one or two wait states and then completes. Addresses are byte addresses of 32-bit registers;
``apb_paddr[1:0]`` are ignored. ``apb_pstrb`` selects the bytes that a write changes. ``apb_pprot`` is not used.
Bits that the table does not name read as 0, and writes to them are ignored.
An access to an address that the table does not name, or a write to a read-only register, completes with
``apb_pslverr`` high and changes nothing. While the core is in reset, an access to a register marked core-side
completes with ``apb_pslverr`` high, reads as 0 and has no side effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - side
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x42444D01
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - APB
     - 0x1
     - [0] ``ACCEPT``: 1 lets descriptors in
   * - 0x008
     - ``MODE``
     - RW
     - APB
     - 0x110
     - [0] ``PSK8``: 0 QPSK, 1 8PSK. [5:4] ``BLOCK``: 0, 1, 2 for blocks of 32, 64, 128 symbols.
       [9:8] ``WINDOW``: 0, 1, 2, 3 for 1, 3, 5, 7 blocks
   * - 0x00C
     - ``FRAME_LAST``
     - RW
     - APB
     - 0xFFFFFF
     - [23:0] time of the last word of a frame
   * - 0x010
     - ``STATUS``
     - RO
     - APB
     - 0x0
     - [0] ``CORE_READY``: core out of reset with its configuration loaded. [1] ``SMP_READY``: sample domain
       out of reset and time known. [7:4] ``RESULTS``: entries in the result FIFO (0 to 8). After
       ``apb_presetn`` the flags read 0 until the status crossing has delivered, and ``CORE_READY`` is 0 while
       the configuration is reloaded. ``STATUS`` reads 0 from the sixth ``clk_apb`` edge after ``rst_core_n`` is
       asserted (up to the fifth it may still show the flags from before) until the status crossing has delivered
       its second word after the release, at most three ``clk_core`` and seven ``clk_apb`` periods (316 ns) after
       it. The first word still carries the cleared flags, so ``SMP_READY`` reads 0 up to then although the
       sample domain may be ready
   * - 0x014
     - ``BURSTS_DONE``
     - RO
     - core
     - 0x0
     - [15:0] bursts whose last symbol has left
   * - 0x018
     - ``BURSTS_DROPPED``
     - RO
     - core
     - 0x0
     - [15:0] bursts dropped for lack of room, abandoned, or flushed by a sample-domain reset
   * - 0x01C
     - ``DESC_LATE``
     - RO
     - core
     - 0x0
     - [15:0] descriptors dropped as late
   * - 0x020
     - ``DESC_INVALID``
     - RO
     - core
     - 0x0
     - [15:0] descriptors that broke a field rule
   * - 0x024
     - ``RESULTS_LOST``
     - RO
     - core
     - 0x0
     - [15:0] results not stored because the result FIFO was full
   * - 0x030
     - ``RESULT0``
     - RO
     - core
     - 0x0
     - head of the result FIFO without removing it: [12:0] burst id, [23:13] ``N``, [28:24] blocks minus 1,
       [29] kind, [30] ``PSK8``, [31] 1 when the FIFO holds a result. An empty FIFO reads as 0
   * - 0x034
     - ``RESULT1``
     - RO
     - core
     - 0x0
     - [15:0] smoothed timing of block 0 in 1/1,024 sample, [31:16] smoothed carrier phase of block 0 in
       1/65,536 turn. A read that finds a result removes it; an empty FIFO reads as 0

Write ``MODE.BLOCK`` = 3 completes with ``apb_pslverr`` high and leaves ``MODE`` unchanged. Counters saturate at
0xFFFF and are cleared by ``rst_core_n`` only; ``apb_presetn`` leaves them counting. Register changes reach the core through a handshake. A descriptor
transferred 1 us or more after the write's access phase uses the new ``MODE``, and one transferred earlier may use
the old or the new. ``FRAME_LAST`` follows the same rule for the sample-time compare. ``CONTROL.ACCEPT`` follows the
same rule for ``desc_ready``. ``STATUS`` and the counters are refreshed from the core at least every 1 us, so a read
returns a value that was true at most 1 us earlier, except for the ``STATUS`` flags around a reset (see its row).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB write of a register and a core event that changes a value read back
     - The core never writes an APB-side register, and the counters are read-only, so the write and the event
       never change one register. The count read back is one of the values that the counter had in the last 1 us.
   * - result push and ``RESULT1`` pop in the same period
     - Both take effect. A push into a full FIFO is lost and counted, whatever pop is in progress; a pop of an empty
       FIFO removes nothing.
   * - capture of a burst and replay of earlier bursts in the same buffer set
     - Capture writes a whole row of four words through port 0 of the set, and the lane reads through port 1 in
       both of its passes, so the two never wait for each other. Capture never writes a row that replay still
       needs; the burst is abandoned instead (`Descriptors`_). The order of the soft symbols is never changed.
   * - descriptor transfer and a reset in progress
     - ``desc_ready`` is low while the core or sample domain is in reset, and after ``rst_core_n`` or
       ``apb_presetn`` until the configuration has been reloaded (`Resets`_), so no descriptor is taken. A reset of the sample domain flushes the queue; each flushed descriptor
       is counted in ``BURSTS_DROPPED``.
   * - APB access and a core reset
     - ``rst_core_n`` passes the core's own two-flop synchronizer and then the APB side's, and each answer
       is registered at the end of the setup phase. Counting ``clk_apb`` edges from the assertion, a core-side read
       that completes at the third edge or earlier completes normally, one that completes at the fourth edge
       either completes normally or gets ``apb_pslverr``, and from the fifth edge every read gets
       ``apb_pslverr``. A read that completes normally may return a value from before the reset or the cleared
       value. Counting from the release, a read that completes at the third edge or earlier still gets
       ``apb_pslverr``, one at the fourth edge may go either way, and from the fifth edge every read returns the
       register. When ``apb_presetn`` is released while ``rst_core_n`` is asserted, a core-side read gets
       ``apb_pslverr`` up to the fifth edge after the release of ``rst_core_n``, either at the sixth and seventh,
       and returns the register from the eighth. When ``rst_core_n`` is asserted less than 108.3 ns (three
       ``clk_apb`` periods less one ``clk_core`` period) after the release of ``apb_presetn``, the core reset can
       clear the first status word before the APB side takes it. A core-side read then gets ``apb_pslverr`` up
       to the third edge after the release of ``rst_core_n``, either from the fourth to the seventh, and returns
       the register from the eighth.
   * - ``MODE`` write and a descriptor transfer in the same 1 us
     - The burst uses either the old or the new ``MODE`` in full, never a mixture.

Resets
------

Each domain has its own reset. ``rst_core_n`` and ``rst_smp_n`` are synchronized on both edges and act as
synchronous resets of their domains, so that the other of these two timed-together domains sees them on a timed path.
``rst_fwd_n`` and ``apb_presetn`` are asserted asynchronously and released after two edges of their clocks.
``scan_mode`` passes every reset port straight to its domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_core_n``
     - 160 ns (four ``clk_apb`` periods)
     - Clears the whole core: queue, bursts in the buffer, estimates, lanes, output FIFO, counters. ``sym_valid``
       and ``desc_ready`` are low from just after the second ``clk_core`` edge after the assertion, or the third
       when the assertion meets the synchronizer, so a receiver first samples them low at the third or fourth
       edge. The sample side drops its armed
       descriptor and any burst in progress. Both halves of the result FIFO and of the configuration and status
       crossings are cleared, so results are lost. After release the core reloads every APB register before
       ``desc_ready`` rises. APB-side registers keep their values.
   * - ``rst_smp_n``
     - 94.2 ns (four ``clk_smp`` periods)
     - Clears the sample side and the time base. The core abandons the burst being captured, flushes the
       descriptor queue and holds ``desc_ready`` low from the fourth ``clk_smp`` edge after the reset is asserted
       until the sample domain is out of reset. A descriptor taken before that edge is flushed and counted. Bursts captured
       before the reset are still delivered.
   * - ``apb_presetn``
     - 160 ns (four ``clk_apb`` periods)
     - Returns every APB register to its reset value and clears both halves of the result FIFO and of the
       crossings. Core-side registers answer with ``apb_pslverr`` until the status crossing has delivered a fresh
       value, so a read never returns a count from before the reset. The errors end at most 300 ns after release,
       or as `Requests that meet`_ gives it for an APB access and a core reset when ``rst_core_n`` is asserted at
       the release or less than 108.3 ns after it. A result pushed while either half of the result FIFO is cleared is counted in
       ``RESULTS_LOST``. Bursts in the core go on; the core reloads the configuration, which is now the reset values, and
       uses it from the next descriptor. ``desc_ready`` is low from at most four ``clk_core`` periods after the
       assertion until the reload is done, at most three ``clk_apb`` and four ``clk_core`` periods (167 ns) after
       release.
   * - ``rst_fwd_n``
     - 50 ns (four ``clk_fwd`` periods)
     - Clears both pass-through ranks.

A reset shorter than its minimum may be missed by a synchronizer in another domain and leaves the block in an
undefined state. The resets may be asserted in any order and at any time, and may overlap.

Sustained throughput
--------------------

The block is built with one lane (``LANES`` = 1), which runs pass 1 and then pass 2 of each burst. With
``sym_ready`` held high, no burst is dropped for lack of room when bursts follow each other without gaps, each of
at least 128 symbols, in any mix of lengths, for every ``BLOCK`` and ``WINDOW``. A burst of ``N`` symbols in ``K``
blocks leaves the lane free for the next one at most ``2N + 2K + 150`` core cycles after its last word (the
specification, Latency budget), while the next burst's capture takes four core cycles per symbol. At 128 symbols
this is at most 414 cycles against 512, and a longer burst's lag is made up by the 128-symbol bursts after it,
within the eight burst slots, the 64 estimate entries and the ring, of which the held bursts need at most 7, 51 and
1,590 symbols of 2,048 (the specification, Sample buffer). Shorter bursts are not guaranteed, and bursts of
32 symbols fall behind. Backpressure on ``sym_ready`` holds pass 2, and a burst whose capture then reaches words
that replay still needs is abandoned.
