# Azurite-BDM

Azurite-BDM is the preamble-less TDMA/SCPC burst demodulator of a satellite return-link processor. It captures each
burst that a descriptor announces into a ring buffer of eight SRAMs, estimates symbol timing (Oerder-Meyr) and
carrier phase (Viterbi-Viterbi) per block, smooths both across neighbouring blocks, replays the buffer through a
cubic Farrow interpolator, derotates, and sends 8-bit soft symbols to the turbo decoder. The block `azurite_bdm` is
one flat level in sky130hd, with 85 MHz as its core clock at ss 1.60 V 100 C.

![Routed layout, met1 to met5 of the final GDS, SRAM columns west and east (run r23)](runs/layout.png)

The design is not signed off. Run r23 (`runs/r23_clean_signoff_build.rst`) is `make signoff` from an empty `build/`
in a new clone, moved forward to the present routed repair before its tree stage began. Its tree database is
bit-identical to run r22's, and its global routes and detailed routing equal a run of the same stages by hand,
bit for bit. Every stage passed its exit checks to the final database: the global routes end with no antenna net,
setup +0.234 ns at ss and 169 slew pins by the flow's estimate, detailed routing with no violation, and the routed
repair with no antenna net (5 in run r22), setup +0.177 ns at ss and hold +0.066 ns at ff on extracted parasitics,
and 101 extracted slew pins by the flow's constraints (273 in run r22). The run was stopped during the sign-off run
at the end of `make signoff`, after the hand-off views, so no full sign-off run has ended on it. A sign-off run of the timing and layout checks on its
final database passes antenna (no net over a rule), slack and parasitics, and leaves electrical open with 101 pins
over the slew limit at ss and none at tt (`runs/r23_signoff_excerpt.txt`). The clock report passes every clock,
clk_core at 3.478 ns of insertion at ss against the 3.5 ns limit. The pins still over the slew
limit are mostly clock pins on the lane runs and the clk_fwd root's branches, which are tree-stage work
(`doc/design_review.rst`, D-3). Release 1.1 has not been made.

Run r19 is the last routed database that had a sign-off run. It was assembled stage by stage on run r17's first
global-route session, and its tree stage mirrored cells in an order that is not repeatable, so no build rebuilds
it. Its sign-off run, `make signoff` at commit `da8649f` (`runs/r19_signoff_excerpt.txt`), ended in
`SIGNOFF OPEN` with 28 checks passed and only antenna (35 nets) and electrical (735 pins over the slew limit at
ss) open, each on an item of `signoff/pending`. The table below gives its figures. The open items and their
attempts are listed in `doc/design_review.rst` (C-9, C-10 and D-1 to D-9) and in `signoff/pending`.

## Targets and results

Figures are from run r19's final database and its sign-off run at `da8649f` unless another run is named. A clean
build of the present flow does not rebuild that database (run r20). Those that involve the SRAM rest on its
typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_sustained_msym_s`) | at least 21.25 Msym/s | 21.251 Msym/s at the symbol port, one lane, 100 back-to-back 128-symbol bursts, occupancy flat | bench `workload`, r19 sign-off run |
| setup at ss, 5% OCV, 0.35 ns uncertainty | no negative slack | pass, +0.037 ns at ss; every output and input budget passes | r19 sign-off run, slack |
| hold at ss, tt and ff in both modes | no negative slack | pass in both modes at every corner, worst +0.013 ns at ff; output hold in shift at ff +0.231 ns (-0.001 ns in run r17) | r19 sign-off run, slack |
| insertion delay per functional clock | at most 3.5 ns | clk_core 3.430 ns at ss (mux 0.507, trunk 2.000, leaves 0.923 to its latest register), 1.912 at tt, 1.287 at ff; clk_smp 3.201, clk_fwd 2.504, clk_apb 3.035 ns at ss | r19, `make clock-report` |
| skew within a domain and clk_smp to clk_core | at most 0.6 ns | clk_core 0.459 ns at ss, 0.265 ns at tt; clk_smp to clk_core 0.291 ns at ss; other clocks at most 0.384 ns | r19, `make clock-report` |
| clock-pin slew at tt | at most 150 ps | pass, no pin over (212 in run r11) | r19 sign-off run, clocks |
| hold-fix buffers | under 8% of cell area | pass, 382 buffers, 3,827 um2, 0.45% of the standard-cell area (845,129 um2) | r19, `make hold-buffers` |
| static IR drop per rail | at most 3% | 0.42% on VDD (7.5 mV) and 0.40% on VSS (7.3 mV) at tt on the workload run, fed at the 154 and 156 met5 strap ends; the SRAMs at 8 mW each | r19 sign-off run, ir |
| die area (locked goal) | at most 6,450,000 um2 | 6,368,531 um2 (2,982.64 x 2,135.20 um) | r19 floorplan (that of r15) |
| cells | about 38,000 (estimate) | 68,731 synthesized with one lane (65,789 without buffers and ties) | r19 sign-off run, size |
| starting utilization | 45% | 45.0% at the floorplan (synthesized cells and SRAMs over the core), 50% after placement repair, 51% after global routing | r19 |
| global-route overflow | none | 0 | r19 |
| DRC and LVS | clean | pass, 0 DRC violations; LVS compares 563,581 instances, 83,658 nets and 387 ports | r19 sign-off run |
| coverage and mutants | sign-off bars | pass; lines 99.5%, branches 98.2%; 29 of 30 mutants caught; the survivor, a lane clock-gate enable held at 1, is caught by `make lane-idle-check` | r19 sign-off run; lane idle check |
| gate simulation, synthesized and final netlists | every run passes | pass, 24 of 24 | r19 sign-off run, gatesim |

The lane count is 1: the specified function does not fit the requirements' estimate of about 38,000 cells, and
one lane comes nearest to it while it still sustains the full input rate on 128-symbol bursts (the specification,
Latency budget, and Size and lane count, which gives the cells of each unit). The planned size is corrected to
about 69,000 cells, which the locked planned size covers.

## Hold-fix buffers by cause

From `doc/hold_buffers.rst`, which `make hold-buffers` writes from the final database of run r19 and the hold
repair records of its placement, clock tree and both global route sessions (all corners and both modes together).

| cause | buffers | area (um2) | share of cell area |
|---|---|---|---|
| scan | 107 | 1,071.0 | 0.127% |
| SRAM pins | 0 | 0.0 | 0.000% |
| pass-through | 134 | 1,341.3 | 0.159% |
| domain crossing | 42 | 420.4 | 0.050% |
| reset release | 1 | 10.0 | 0.001% |
| input ports | 64 | 644.4 | 0.076% |
| output ports | 22 | 220.2 | 0.026% |
| register to register in one clock | 12 | 120.1 | 0.014% |
| total | 382 | 3,827.4 | 0.453% (limit 8%) |

## Release

Release 1.0 is commit `3f58f3e`. Its database is that of run r11, built by `make` in a clean checkout of commit
`9bf63a1`, whose flow scripts, settings, constraints and RTL equal those of `3f58f3e`; the later commits add the
hand-off views of that database, the pending list and the run record. The release run,
`make signoff SIGNOFF_ARGS="--release -j 14"` at `3f58f3e` on that database, gave `SIGNOFF FAIL` on the release
bars: 27 checks passed, and antenna, slack, clocks and electrical failed, each on an item of `signoff/pending`
(`runs/r11_release_excerpt.txt`). The project's own checks in the same `make signoff` gave: scan shift PASS on all
eight chains, four-state reset PASS, clock report FAIL (clk_core insertion and skew at ss, as above), hold-buffer
table PASS (309 buffers, 0.38% of the standard-cell area). Release 1.0 is therefore not signed off.

Since then the RTL (the estimate table's read entry) and the flow have changed. The hand-off views committed in
`handoff/` at `d956546` are those of run r19's database. Its sign-off run,
`make signoff SIGNOFF_ARGS="--record -j 12"` at `da8649f`, gave `SIGNOFF OPEN` with 28 checks passed and antenna
and electrical open on the items of `signoff/pending` (`runs/r19_signoff_excerpt.txt`, figures in
`runs/signoff.csv`). It is not a release. Release 1.1 has not been made: the clean build of run r23 reached the
final database, but its full `make signoff` had not ended when the run was stopped.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM behavioural model |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test cases, one folder per testbench run |
| `flow/` | constraints by mode, flow settings and the flow's Tcl stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `handoff/` | text views for chip integration (LEF, Liberty at ss, tt and ff, SDC of both modes), written by `make handoff` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface manual, verification plan, design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed `signoff` command, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, with the sky130A PDK in `$PDK_ROOT`.
`signoff` is the project's sign-off; only its `SIGNOFF PASS` counts as signed off.

## Commands

The test command, which CI runs, is:

    make ci

It runs the testbench, mutants and coverage through `signoff`, the check of the committed test cases, the
four-state reset simulation, the flow through global placement and scan stitching, `signoff run --early` on the
placed database, the floorplan check and the scan shift simulation. From a clean checkout it takes about
10 minutes.

`make signoff` rebuilds every stage from a clean checkout to GDS (synthesis, floorplan, power grid, taps, scan,
placement and stitching, repair, clock trees, global routing, detailed routing, repair on the routed database with
its antenna rounds, fill and GDS) and the hand-off views, then runs `signoff run signoff/azurite_bdm.toml` and the
project's own checks: the scan shift simulation on the final netlist, the four-state reset simulation, the lane
idle check, the insertion and skew report (`scripts/clock_report.tcl`) and the hold-buffer table by cause
(`scripts/hold_buffers.tcl`, which writes `doc/hold_buffers.rst`). It fails at the end if any of them failed. Its
recipe calls make, so `make -n signoff` runs the sign-off as well.

A stage runs again when the content of one of its committed inputs changes, and dates decide only between results
in `build/`. Each stage from the clock trees on ends with its own checks and fails rather than pass a worse
database on: the tree stage on setup and on hold at each corner, the last of the three global route stages on
setup, hold at each corner, overflow and antenna nets on the global routes, detailed routing on routing violations, and the routed
repair on routing violations, unwired or open nets, more antenna nets than it started with and slack made worse
below zero. A failed stage keeps its database as `*_failed.odb`. Placement, repair and routing results depend on
the thread count, so the Makefile fixes it at 8, and detailed routing and the routed repair's routing at 12
(`flow/backend_settings.tcl`).

`make views` writes the hand-off views into `build/handoff/` (GDS, LEF, Liberty at ss, tt and ff, each written in a
session of its own, SDC of both modes, netlist and SPEF). `make check-views` reads the views back against the
netlist, the floorplan's pin sides and the block's own timing, and `make handoff` copies the text views into
`handoff/` once that passes. Other targets: `make sim`, `make cases`, `make synth`, `make place`, `make cts`,
`make global-route`, `make route`, `make eco`, `make final`, `make lane-idle-check`, `make picture` (placed
instances by unit) and `make routed-picture` (`runs/layout.png` from the final GDS).

`make power-sources` regenerates `signoff/power_sources.toml`, the grid's feed points at the met5 strap ends on the
west and east edges, from the power grid stage.
