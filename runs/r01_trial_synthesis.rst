Trial synthesis and lane count
==============================

The first synthesis of the complete RTL used the flow's settings (``flow/config.mk``: hierarchical synthesis
with ``read_slang``, ``ABC_AREA`` = 1, no adder map, ``-noabc`` for the flattening pass) once with ``LANES`` = 2 and
once with ``LANES`` = 1, each in its own work folder (``build/trial_l2``, ``build/trial_l1``), from commit
``8676b5a``. Cells were counted per module from ``synth_stat.txt`` with the eight ``sram_512x32`` wrappers left out.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - of which buffers and ties
     - standard-cell area (um2)
     - chip area with SRAMs (um2)
   * - 2
     - 82,758
     - 3,128
     - 633,193
     - 2,909,501
   * - 1
     - 69,551
     - 3,029
     - 546,424
     - 2,822,732

The largest units with two lanes were the estimate table (136,000 um2), each Farrow lane (71,400 um2), the VV
estimator (62,700 um2), the symbol output with its FIFO (51,000 um2) and the derotator (47,400 um2). Both counts lie
well above the estimate of about 38,000 cells in the requirements. One lane comes nearer to it, and the testbench
passed all twelve runs with ``LANES`` = 1, the ``workload`` run sustaining 21.251 Msym/s on back-to-back
128-symbol bursts. ``LANES`` was therefore set to 1 (commit after ``8676b5a``).

Not checked here: timing, which the placement runs judge, and the area after scan, repair and clock trees.
