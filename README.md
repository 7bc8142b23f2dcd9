# Azurite-BDM

Azurite-BDM is the preamble-less TDMA/SCPC burst demodulator of a satellite return-link processor. It captures each
burst that a descriptor announces into a ring buffer of eight SRAMs, estimates symbol timing (Oerder-Meyr) and
carrier phase (Viterbi-Viterbi) per block, smooths both across neighbouring blocks, replays the buffer through a
cubic Farrow interpolator, derotates, and sends 8-bit soft symbols to the turbo decoder. The block `azurite_bdm` is
one flat level in sky130hd, with 85 MHz as its core clock at ss 1.60 V 100 C.

![Routed layout, met1 to met5 of the final GDS, SRAM columns west and east (run r17)](runs/layout.png)

`make` builds the database of run r17, and its sign-off run, `make signoff` at commit `5064842`
(`runs/r17_signoff_excerpt.txt`), ends in `SIGNOFF OPEN` with 26 checks passed and antenna, slack and electrical
open, each only on an item of `signoff/pending`. It ran in a second checkout of that commit, where the lock check
does not apply; `signoff run --only lock,slack` in the project's own checkout on the same database then gave lock PASS
and slack OPEN on its pending row. The checks passed include DRC, LVS, routing, IR drop, the clock
checks, the RTL proof of the final netlist, gate simulation and the hand-off views. Setup passes at every corner
(+0.018 ns at ss), and so does every port budget but one. Of the project's own checks, the clock report (every clock
within 3.5 ns of insertion and 0.6 ns of skew at every corner in both modes), the scan shift simulation and the
four-state reset simulation pass, and the hold-buffer table (336 buffers, 0.40% of the standard-cell area)
fails only because hold slack is negative at ff in shift.
The design is not signed off. Four items stand in `signoff/pending`: output hold in shift at ff misses by 0.001 ns
on four `fwd_out` outputs, with the hold-buffer table's check that follows it, 696 pins are over the data slew limit
at ss, and 37 nets break an antenna rule.

Run r17 removes runs of single-fanout buffers on near-critical paths before the global route, which took out the
eleven wire buffers at the end of the estimate table's read path and closed setup, and upsizes the drivers that the
diodes leave over the slew limit, which closed the capacitance miss and cut the slew misses from 785 to 696 pins.
Run r16 before it closed the output setup of `sym_valid`. The output hold of the pass-through outputs in shift,
which run r16 met by 0.007 ns, misses by 0.001 ns. The slew misses come mostly from clusters of diodes on nets that
one diode does not cover and from the long clock-trunk nets, and every antenna or repair stage run on routed wires
has broken clock nets with the trunk's rule (runs r12 and r13), so these misses have to be closed before detailed
routing.

## Targets and results

Figures are from run r17 on `build/backend/6_final.odb` and its sign-off run at `5064842` unless another run is
named. Those that involve the SRAM rest on its typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_sustained_msym_s`) | at least 21.25 Msym/s | 21.251 Msym/s at the symbol port, one lane, 100 back-to-back 128-symbol bursts, occupancy flat | bench `workload`, r17 sign-off run |
| setup at ss, 5% OCV, 0.35 ns uncertainty | no negative slack | pass, +0.018 ns at ss; every output and input budget passes | r17 sign-off run, slack |
| hold at ss, tt and ff in both modes | no negative slack | registers pass in both modes, worst +0.016 ns at ff in functional mode; ports pass in functional mode and miss by 0.001 ns on four `fwd_out` outputs at ff in shift (miss) | r17 sign-off run, slack |
| insertion delay per functional clock | at most 3.5 ns | clk_core 3.429 ns at ss (mux 0.507, trunk 2.001, leaves 0.921 to its latest register), 1.911 at tt, 1.288 at ff; clk_smp 3.198, clk_fwd 2.508, clk_apb 3.045 ns at ss | r17, `make clock-report` |
| skew within a domain and clk_smp to clk_core | at most 0.6 ns | clk_core 0.461 ns at ss, 0.266 ns at tt; clk_smp to clk_core 0.290 ns at ss; other clocks at most 0.383 ns | r17, `make clock-report` |
| clock-pin slew at tt | at most 150 ps | pass, no pin over (212 in run r11) | r17 sign-off run, clocks |
| hold-fix buffers | under 8% of cell area | 336 buffers, 3,367 um2, 0.40% of the standard-cell area (844,249 um2); the table's check fails while hold slack is negative | r17, `make hold-buffers` |
| static IR drop per rail | at most 3% | 0.42% on VDD (7.5 mV) and 0.40% on VSS (7.3 mV) at tt on the workload run, fed at the 154 and 156 met5 strap ends; the SRAMs at 8 mW each | r17 sign-off run, ir |
| die area (locked goal) | at most 6,450,000 um2 | 6,368,531 um2 (2,982.64 x 2,135.20 um) | r17 floorplan (that of r15) |
| cells | about 38,000 (estimate) | 68,731 synthesized with one lane (65,789 without buffers and ties) | r17 sign-off run, size |
| starting utilization | 45% | 45.0% at the floorplan (synthesized cells and SRAMs over the core), 50% after placement repair, 51% after global routing | r17 |
| global-route overflow | none | 0 | r17 |
| DRC and LVS | clean | pass, 0 DRC violations; LVS compares 563,502 instances, 83,611 nets and 387 ports | r17 sign-off run |
| coverage and mutants | sign-off bars | pass; lines 99.5%, branches 98.2%; 29 of 30 mutants caught, the survivor listed in the verification plan | r17 sign-off run |
| gate simulation, synthesized and final netlists | every run passes | pass, 24 of 24 | r17 sign-off run, gatesim |

The lane count is 1: the specified function does not fit the requirements' estimate of about 38,000 cells, and
one lane comes nearest to it while it still sustains the full input rate on 128-symbol bursts (the specification,
Latency budget, and Size and lane count, which gives the cells of each unit). The planned size is corrected to
about 69,000 cells, which the locked planned size covers.

## Hold-fix buffers by cause

From `doc/hold_buffers.rst`, which `make hold-buffers` writes from the final database of run r17 and the hold
repair records of its placement, clock tree and both global route sessions (all corners and both modes together).

| cause | buffers | area (um2) | share of cell area |
|---|---|---|---|
| scan | 107 | 1,071.0 | 0.127% |
| SRAM pins | 0 | 0.0 | 0.000% |
| pass-through | 110 | 1,101.1 | 0.130% |
| domain crossing | 42 | 420.4 | 0.050% |
| reset release | 1 | 10.0 | 0.001% |
| input ports | 64 | 644.4 | 0.076% |
| output ports | 0 | 0.0 | 0.000% |
| register to register in one clock | 12 | 120.1 | 0.014% |
| total | 336 | 3,367.0 | 0.399% (limit 8%) |

## Release

Release 1.0 is commit `3f58f3e`. Its database is that of run r11, built by `make` in a clean checkout of commit
`9bf63a1`, whose flow scripts, settings, constraints and RTL equal those of `3f58f3e`; the later commits add the
hand-off views of that database, the pending list and the run record. The release run,
`make signoff SIGNOFF_ARGS="--release -j 14"` at `3f58f3e` on that database, gave `SIGNOFF FAIL` on the release
bars: 27 checks passed, and antenna, slack, clocks and electrical failed, each on an item of `signoff/pending`
(`runs/r11_release_excerpt.txt`). The project's own checks in the same `make signoff` gave: scan shift PASS on all
eight chains, four-state reset PASS, clock report FAIL (clk_core insertion and skew at ss, as above), hold-buffer
table PASS (309 buffers, 0.38% of the standard-cell area). Release 1.0 is therefore not signed off.

Since then the RTL (the estimate table's read entry) and the flow have changed, and `make` now builds run r17's
database, whose hand-off views are committed in `handoff/` at `1be3385`. Its sign-off run,
`make signoff SIGNOFF_ARGS="--record -j 12"` at `5064842`, gave `SIGNOFF OPEN` with 26 checks passed and antenna,
slack and electrical open on the items of `signoff/pending` (`runs/r17_signoff_excerpt.txt`, figures in
`runs/signoff.csv`). It is not a release, and the items in `signoff/pending` stay open with their figures and causes.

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
placement and stitching, repair, clock trees, global and detailed routing, fill and GDS) and the hand-off views, then runs
`signoff run signoff/azurite_bdm.toml` and the project's own checks: the scan shift simulation on the final
netlist, the four-state reset simulation, the insertion and skew report (`scripts/clock_report.tcl`) and the
hold-buffer table by cause (`scripts/hold_buffers.tcl`, which writes `doc/hold_buffers.rst`). It fails at the end
if any of them failed. It took about three and a half hours on 8 threads in run r11. Its recipe calls make, so
`make -n signoff` runs the sign-off as well. `make views` writes the hand-off views into `build/handoff/` (GDS, LEF, Liberty at
ss, tt and ff, each written in a session of its own, SDC of both modes, netlist and SPEF). `make check-views` reads
the views back against the netlist, the floorplan's pin sides and the block's own timing, and `make handoff`
copies the text views into `handoff/` once that passes. `make eco` builds the repair stage on the routed
database with its routing and antenna rounds, and `make antenna` the antenna rounds alone on the routed
database. Neither is part of the chain, since their routing breaks clock nets with the trunk and root rules
(runs r12 and r13). Other targets: `make sim`,
`make cases`, `make synth`, `make place`, `make cts`, `make route`, `make final`, `make picture` (placed
instances by unit) and `make routed-picture` (`runs/layout.png` from the final GDS).

`make power-sources` regenerates `signoff/power_sources.toml`, the grid's feed points at the met5 strap ends on the
west and east edges, from the power grid stage.
