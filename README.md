# Azurite-BDM

Azurite-BDM is the preamble-less TDMA/SCPC burst demodulator of a satellite return-link processor. It captures each
burst that a descriptor announces into a ring buffer of eight SRAMs, estimates symbol timing (Oerder-Meyr) and
carrier phase (Viterbi-Viterbi) per block, smooths both across neighbouring blocks, replays the buffer through a
cubic Farrow interpolator, derotates, and sends 8-bit soft symbols to the turbo decoder. The block `azurite_bdm` is
one flat level in sky130hd, with 85 MHz as its core clock at ss 1.60 V 100 C.

![Routed layout, met1 to met5 of the final GDS, SRAM columns west and east (run r31)](runs/layout.png)

The design is not signed off. Its result is run r31 (`runs/r31_clock_diodes_on_routed_wires.rst`), built by
`make handoff` at commit `d35ea50`, whose RTL and constraints hold the repairs P-1 to P-5 of the design review
(Review at the ports). Its synthesis-to-placement databases are those of run r27, which is `make signoff` from an
empty `build/`, and its tree and global route databases are those of run r29. The inputs of all these stages are
unchanged at `d35ea50`. The hand-off views in `handoff/`, `runs/signoff.csv`, the hold-buffer table and the picture
above come from its final database. Its whole sign-off run ended in `SIGNOFF FAIL` with 27 checks passed
(`runs/r31_signoff_excerpt.txt`). Slack passes in both modes at every corner with the crossing allowance in the
constraints (setup +0.279 ns at ss, hold +0.061 ns at ff). Rebuilt, DRC, LVS, ir, gatesim, crossings, coverage and
mutants pass, and so do the clock items, which include the port skew in shift and the clock slew at tt. The clocks
group was reported as failed only because two pending rows no longer matched a failing item, and those rows are
now gone. Antenna fails on two clock nets, whose gates are still over the rule after the three diode rounds on the
routed wires. Electrical is open on 160 pins over the 0.5 ns slew limit at ss. The project's own checks pass (scan
shift, four-state reset, lane idle check, hold-buffer table) except the clock report, which gives clk_core 3.524 ns
of insertion at ss against the 3.5 ns limit. These three misses are listed in `signoff/pending`.

Run r31's routed repair stage takes every diode off the clock nets and lets its antenna rounds on the routed wires
put back only what each gate needs. In run r29 the global route stage had left 42 diodes on one lane leaf, so
clk_core reached 3.915 ns of insertion and the clock slew at tt 423.36 ps. Run r27, the earlier result, passed
antenna but failed the port skew in shift (1.328 ns) and the clock slew at tt (191.99 ps). It had 140 slew pins and
clk_core at 3.517 ns.

## Targets and results

Figures are from run r31's final database and its whole sign-off run unless another source is named. Those that
involve the SRAM rest on its typical-only view and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput (`bench_sustained_msym_s`) | at least 21.25 Msym/s | 21.251 Msym/s at the symbol port, one lane, 100 back-to-back 128-symbol bursts, occupancy flat | bench `workload`, r31 sign-off run |
| setup at ss, 5% OCV, 0.35 ns uncertainty | no negative slack | pass, +0.279 ns at ss (`u_estimate_table/read_phase_q[2]`); every output and input budget passes | r31 sign-off run, slack |
| hold at ss, tt and ff in both modes | no negative slack | pass in both modes at every corner, worst +0.061 ns at ff, +0.149 ns at tt | r31 sign-off run, slack |
| insertion delay per functional clock | at most 3.5 ns | fail, clk_core 3.524 ns at ss (mux 0.525, trunk 2.222, leaves 0.777 to its latest register), 1.947 at tt, 1.308 at ff; clk_smp 3.385, clk_fwd 2.711, clk_apb 3.000 ns at ss | r31, `make clock-report` |
| skew within a domain and clk_smp to clk_core | at most 0.6 ns | pass, clk_core 0.540 ns at ss, 0.300 ns at tt; clk_smp to clk_core 0.261 ns at ss; other clocks at most 0.236 ns (clk_smp) | r31, `make clock-report` |
| port skew in shift | at most 1.2 ns | pass, 0.633 ns at ss, 0 of 2,726 port registers over | r31 sign-off run, clocks |
| clock-pin slew at tt | at most 150 ps | pass, 147.18 ps at `u_estimate_table/timing_q[58][15]`, 0 of 10,073 pins over | r31 sign-off run, clocks |
| slew at every pin | at most 0.5 ns (SDC) | open, 160 pins over at ss in each mode (worst 0.693 ns, `u_estimate_table/_14593_/A2`), none at tt or ff | r31 sign-off run, electrical |
| hold-fix buffers | under 8% of cell area | pass, 456 buffers, 4,531 um2, 0.53% of the standard-cell area (863,663 um2) | r31, `make hold-buffers` |
| static IR drop per rail | at most 3% | 0.41% on VDD (7.3 mV) and 0.41% on VSS (7.35 mV) at tt on the workload run, fed at the 154 and 156 met5 strap ends; the SRAMs at 8 mW each | r31 sign-off run, ir |
| antenna rules | no net over a rule | fail, 2 clock nets (`clock_sram_delay11690` on met3, ratio 3,992.69 against 3,121.64; `u_clk_apb_mux/clock_apb_delay11734` on met4, 3,962.44 against 3,834.44) | r31 sign-off run, antenna |
| die area (locked goal) | at most 6,450,000 um2 | 6,396,034 um2 (2,995.52 x 2,135.20 um) | r31 sign-off run, goals |
| cells | about 38,000 (estimate) | 71,524 synthesized with one lane (68,498 without buffers and ties) | r31 sign-off run, size |
| starting utilization | 45% | 45.0% at the floorplan (synthesized cells and SRAMs over the core), 51% on the final database | r27 floorplan log; r31 final stage log |
| global-route overflow | none | 0 | r29, global route stage (the databases of run r31) |
| DRC and LVS | clean | pass, 0 DRC violations; LVS compares 564,585 instances, 87,669 nets and 387 ports | r31 sign-off run |
| coverage and mutants | sign-off bars | pass; lines 99.5%, branches 98.2%; 29 of 30 mutants caught; the survivor, a lane clock-gate enable held at 1, is caught by `make lane-idle-check` | r31 sign-off run; lane idle check |
| gate simulation, synthesized and final netlists | every run passes | pass, 24 of 24 | r31 sign-off run, gatesim |

The lane count is 1: the specified function does not fit the requirements' estimate of about 38,000 cells, and
one lane comes nearest to it while it still sustains the full input rate on 128-symbol bursts (the specification,
Latency budget, and Size and lane count, which gives the cells of each unit). The planned size is corrected to
about 72,000 cells, which the locked planned size covers.

## Hold-fix buffers by cause

From `doc/hold_buffers.rst`, which `make hold-buffers` writes from the final database of run r31 and the hold
repair records of its stages from placement repair to the routed repair (all corners and both modes together).

| cause | buffers | area (um2) | share of cell area |
|---|---|---|---|
| scan | 89 | 890.9 | 0.103% |
| SRAM pins | 0 | 0.0 | 0.000% |
| pass-through | 136 | 1,361.3 | 0.158% |
| domain crossing | 143 | 1,393.8 | 0.161% |
| reset release | 1 | 10.0 | 0.001% |
| input ports | 56 | 564.3 | 0.065% |
| output ports | 0 | 0.0 | 0.000% |
| register to register in one clock | 31 | 310.3 | 0.036% |
| total | 456 | 4,530.6 | 0.525% (limit 8%) |

## Release

Release 1.0 is commit `3f58f3e`. Its database is that of run r11, built by `make` in a clean checkout of commit
`9bf63a1`, whose flow scripts, settings, constraints and RTL equal those of `3f58f3e`; the later commits add the
hand-off views of that database, the pending list and the run record. The release run,
`make signoff SIGNOFF_ARGS="--release -j 14"` at `3f58f3e` on that database, gave `SIGNOFF FAIL` on the release
bars: 27 checks passed, and antenna, slack, clocks and electrical failed, each on an item of `signoff/pending`
(`runs/r11_release_excerpt.txt`). The project's own checks in the same `make signoff` gave: scan shift PASS on all
eight chains, four-state reset PASS, clock report FAIL (clk_core insertion and skew at ss, as above), hold-buffer
table PASS (309 buffers, 0.38% of the standard-cell area). Release 1.0 is therefore not signed off.

Release 1.1 is commit `7be1f33`. The release run (run r24, `runs/r24_release_1_1.rst`) is
`make signoff SIGNOFF_ARGS="--release -j 12"` in a clean clone with an empty `build/`, moved to `7be1f33` during
placement repair (that commit changes no stage input). Its databases from placement repair to the final one are
bit-identical to run r23's, but for the first global-route session's, which differs in bytes outside its cells
and connections. On the release bars it gave `SIGNOFF FAIL` with 30 checks passed and
electrical failed on the slew row of `signoff/pending` (101 pins at ss, none at tt or ff); lock, rebuilt (the
committed views), record, DRC, LVS, antenna, slack and clocks pass (`runs/r24_release_excerpt.txt`). Its own checks
all pass: scan shift, four-state reset, lane idle check, clock report (clk_core 3.478 ns at ss) and the hold-buffer
table. Release 1.1 is therefore not signed off. The tree stage has changed since (run r25c).

Both releases predate the repairs P-1 to P-5, so their RTL and constraints are not those of the current design.
No release has been made of the current design. Its latest result is run r31, described at the top, whose whole
sign-off run used `--record` and not the release bars.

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
(`scripts/hold_buffers.tcl`, which writes `doc/hold_buffers.rst`). The checks that read no sign-off result run
beside the sign-off run. It fails at the end if any of them failed. Its recipe calls make, so `make -n signoff` runs the sign-off as well.

A stage runs again when the content of one of its committed inputs changes, and dates decide only between results
in `build/`. Each stage from the clock trees on ends with its own checks and fails rather than pass a worse
database on: the tree stage on setup and on hold at each corner, the last of the three global route stages on
setup below -0.1 ns at ss (the routed repair takes the rest), hold at each corner, overflow and antenna nets on
the global routes, detailed routing on routing violations, and the routed repair on routing violations, unwired
or open nets, more antenna nets than it started with and slack made worse below zero. A failed stage keeps its
database as `*_failed.odb`. Placement, repair and routing results depend on the thread count, so the Makefile
fixes it at 12, the same count that `flow/backend_settings.tcl` gives the routing stages.

`make views` writes the hand-off views into `build/handoff/` (GDS, LEF, Liberty at ss, tt and ff, each written in a
session of its own, SDC of both modes, netlist and SPEF). `make check-views` reads the views back against the
netlist, the floorplan's pin sides and the block's own timing, and `make handoff` copies the text views into
`handoff/` once that passes. Other targets: `make sim`, `make cases`, `make synth`, `make place`, `make cts`,
`make global-route`, `make route`, `make eco`, `make final`, `make lane-idle-check`, `make picture` (placed
instances by unit) and `make routed-picture` (`runs/layout.png` from the final GDS).

`make power-sources` regenerates `signoff/power_sources.toml`, the grid's feed points at the met5 strap ends on the
west and east edges, from the power grid stage.
