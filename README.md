# Azurite-BDM

Azurite-BDM is the preamble-less TDMA/SCPC burst demodulator of a satellite return-link processor. It captures each
burst that a descriptor announces into a ring buffer of eight SRAMs, estimates symbol timing (Oerder-Meyr) and
carrier phase (Viterbi-Viterbi) per block, smooths both across neighbouring blocks, replays the buffer through a
cubic Farrow interpolator, derotates, and sends 8-bit soft symbols to the turbo decoder. The block `azurite_bdm` is
one flat level in sky130hd, with 85 MHz as its core clock at ss 1.60 V 100 C.

![Routed layout, met1 to met5 of the final GDS, SRAM columns west and east (run r11)](runs/layout.png)

Release 1.0 is the database of run r11, which `make` built from a clean checkout, and its release run at commit
`3f58f3e` (`runs/r11_release_excerpt.txt`). The design is not signed off: the release run ends in `SIGNOFF FAIL`,
with 27 checks passed, among them DRC, LVS, routing, IR drop, hold at every corner in both modes, the RTL proof of
the final netlist, gate simulation and the hand-off views, and four checks failed on items that all stand in
`signoff/pending`: setup misses by 0.015 ns on two endpoints in the estimate table, clk_core's insertion delay is
3.582 ns and its skew 0.688 ns at ss, 212 clock pins are over 150 ps of slew at tt, scan_clk's port skew in shift
is 1.384 ns, 703 pins are over the data slew limit at ss, 51 nets break an antenna rule and `scan_clk` has no port
buffer. The repair stage on the routed database now runs end to end (run r12). On its result the clock pins over
150 ps fell to 10, the shift port skew, the port buffer and antenna checks passed, but its router broke 132 clock
nets with the trunk and root rules into two pieces and its repair made setup and slew worse, so it is not in the
chain. Run r13 made the same tree edits in the tree stage, before the one routing of the block: the shift port skew
and port buffer checks passed and the clock pins over 150 ps fell from 212 to 10, with routing, LVS and DRC clean,
but clk_core's insertion rose to 3.971 ns and setup fell to -0.239 ns, so the chain keeps run r11's tree. Every
antenna stage on routed wires also broke clock nets with a rule. Five tree designs have missed 3.5 ns of insertion.

## Targets and results

Figures are from run r11 on `build/backend/6_final.odb` and its release run unless another run is named. Those
that involve the SRAM rest on its typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_sustained_msym_s`) | at least 21.25 Msym/s | 21.251 Msym/s at the symbol port, one lane, 100 back-to-back 128-symbol bursts, occupancy flat | bench `workload`, r11 release run |
| setup at ss, 5% OCV, 0.35 ns uncertainty | no negative slack | -0.015 ns, 2 endpoints (TNS -0.028 ns), `u_estimate_table` `window_first_q` to `read_phase_q` (miss) | r11 release run, slack |
| hold at ss, tt and ff in both modes | no negative slack | pass; worst +0.008 ns at ff in shift, +0.012 ns at ff in func | r11 release run, slack |
| insertion delay per functional clock | at most 3.5 ns | clk_core 3.582 ns at ss (miss), 2.067 at tt, 1.390 at ff; clk_smp 3.312, clk_fwd 2.535, clk_apb 1.928 ns at ss | r11, `make clock-report` |
| skew within a domain and clk_smp to clk_core | at most 0.6 ns | clk_core 0.688 ns at ss (miss), 0.455 ns at tt; clk_smp to clk_core 0.307 ns at ss; other clocks at most 0.447 ns | r11, `make clock-report` |
| clock-pin slew at tt | at most 150 ps | 724 ps, 212 of 10,057 pins over (miss) | r11 release run, clocks |
| hold-fix buffers | under 8% of cell area | 309 buffers, 3,097 um2, 0.38% of the standard-cell area (809,319 um2) | r11, `make hold-buffers` |
| static IR drop per rail | at most 3% | 0.41% on VDD (7.3 mV) and 0.41% on VSS (7.3 mV) at tt on the workload run, fed at the 154 and 156 met5 strap ends; the SRAMs at 8 mW each | r11 release run, ir |
| die area (locked goal) | at most 6,450,000 um2 | 6,372,462 um2 (2,984.48 x 2,135.20 um) | r11 floorplan |
| cells | about 38,000 (estimate) | 68,569 synthesized with one lane | r11 release run, size |
| starting utilization | 45% | 45.0% at the floorplan (synthesized cells and SRAMs over the core), 49% after placement repair, 50% after the clock tree | r11 |
| global-route overflow | none | 0 | r11 |
| DRC and LVS | clean | pass, 0 DRC violations; LVS matches 387 ports and 82,064 nets | r11 release run |
| coverage and mutants | sign-off bars | pass; lines 99.5%, branches 98.2%; 29 of 30 mutants caught, the survivor listed in the verification plan | r11 release run |
| gate simulation, synthesized and final netlists | every run passes | pass, 24 of 24 | r11 release run, gatesim |

The lane count is 1: the specified function does not fit the requirements' estimate of about 38,000 cells, and
one lane comes nearest to it while it still sustains the full input rate on 128-symbol bursts (the specification,
Latency budget, and Size and lane count, which gives the cells of each unit). The planned size is corrected to
about 69,000 cells, which the locked planned size covers.

## Hold-fix buffers by cause

From `doc/hold_buffers.rst`, which `make hold-buffers` writes from the final database of run r11 and the hold
repair records of its placement, clock tree and global route stages (all corners and both modes together).

| cause | buffers | area (um2) | share of cell area |
|---|---|---|---|
| scan | 54 | 540.5 | 0.067% |
| SRAM pins | 0 | 0.0 | 0.000% |
| pass-through | 129 | 1,291.2 | 0.160% |
| domain crossing | 46 | 460.4 | 0.057% |
| reset release | 1 | 10.0 | 0.001% |
| input ports | 30 | 304.0 | 0.038% |
| output ports | 32 | 320.3 | 0.040% |
| register to register in one clock | 17 | 170.2 | 0.021% |
| total | 309 | 3,096.7 | 0.383% (limit 8%) |

## Release

Release 1.0 is commit `3f58f3e`. Its database is that of run r11, built by `make` in a clean checkout of commit
`9bf63a1`, whose flow scripts, settings, constraints and RTL equal those of `3f58f3e`; the later commits add the
hand-off views of that database, the pending list and the run record. The release run,
`make signoff SIGNOFF_ARGS="--release -j 14"` at `3f58f3e` on that database, gave `SIGNOFF FAIL` on the release
bars: 27 checks passed, and antenna, slack, clocks and electrical failed, each on an item of `signoff/pending`
(`runs/r11_release_excerpt.txt`). The project's own checks in the same `make signoff` gave: scan shift PASS on all
eight chains, four-state reset PASS, clock report FAIL (clk_core insertion and skew at ss, as above), hold-buffer
table PASS (309 buffers, 0.38% of the standard-cell area). Release 1.0 is therefore not signed off, and the items in `signoff/pending` stay open with their
figures and causes.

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
if any of them failed. It takes about three and a half hours on 8 threads (run r11). Its recipe calls make, so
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
