# Azurite-BDM

Azurite-BDM is the preamble-less TDMA/SCPC burst demodulator of a satellite return-link processor. It captures each
burst that a descriptor announces into a ring buffer of eight SRAMs, estimates symbol timing (Oerder-Meyr) and
carrier phase (Viterbi-Viterbi) per block, smooths both across neighbouring blocks, replays the buffer through a
cubic Farrow interpolator, derotates, and sends 8-bit soft symbols to the turbo decoder. The block `azurite_bdm` is
one flat level in sky130hd, with 85 MHz as its core clock at ss 1.60 V 100 C.

![Routed layout, met1 to met5 of the final GDS, SRAM columns west and east (run r09)](runs/layout.png)

The design is not signed off. It is routed to GDS without routing violations, and the sign-off run on the routed
database of run r09 (scripts of commit `45ee523`, RTL of commit `e4c910c`) passes hold at every corner in both
modes, routing, DRC, LVS, IR drop and gate simulation, with every miss listed in `signoff/pending`. The main open items are
clk_core's insertion delay and the clock-pin slew (four tree designs have missed 3.5 ns, so the floorplan is the
next change), a setup miss of 0.071 ns on `sym_ready`, data slew on nets that repair leaves, 45 antenna nets, and
the routed ECO stage, which has not yet run end to end. Since r09 the RTL keeps each register once (commit
`17e774f`). Run r10 routed that RTL to GDS. On it the `rtl` and `crossings` checks pass, which fail on r09,
but setup misses by 0.280 ns in the estimate table's read path, and DRC, LVS and the views were not run on it.
The pending list is written for the current RTL, so it no longer lists the `rtl` and `crossings` misses of r09.

## Targets and results

Figures are from run r09 on `build/backend/6_final.odb` and its sign-off run unless another run is named. Those
that involve the SRAM rest on its typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_sustained_msym_s`) | at least 21.25 Msym/s | 21.251 Msym/s at the symbol port, one lane, 100 back-to-back 128-symbol bursts, occupancy flat | bench `workload`, r09 sign-off |
| setup at ss, 5% OCV, 0.35 ns uncertainty | no negative slack | -0.071 ns, 8 endpoints (TNS -0.335 ns), `sym_ready` to the symbol FIFO's store enables (miss); the flow's own extraction gave +0.019 ns | r09 sign-off, slack |
| hold at ss, tt and ff in both modes | no negative slack | pass; worst +0.027 ns at ff | r09 sign-off, slack |
| insertion delay per functional clock | at most 3.5 ns | clk_core 4.083 ns at ss (miss), 2.313 at tt, 1.540 at ff; clk_smp 3.491, clk_fwd 2.755, clk_apb 2.178 ns at ss | r09, `make clock-report` |
| skew within a domain and clk_smp to clk_core | at most 0.6 ns | clk_core 0.812 ns at ss (miss), 0.524 ns at tt; clk_smp to clk_core 0.426 ns at ss; other clocks at most 0.503 ns | r09, `make clock-report` |
| clock-pin slew at tt | at most 150 ps | 729 ps, 4,391 of 10,061 pins over (miss) | r09 sign-off, clocks |
| hold-fix buffers | under 8% of cell area | 516 buffers, 4,772 um2, 0.59% of the standard-cell area (807,728 um2) | r09, `make hold-buffers` |
| static IR drop per rail | at most 3% | 0.43% on VDD (7.7 mV) and 0.40% on VSS (7.2 mV) at tt on the workload run, fed at the 154 and 156 met5 strap ends; the SRAMs at 8 mW each | r09 sign-off, ir |
| die area (locked goal) | at most 6,450,000 um2 | 6,375,409 um2 (2,985.86 x 2,135.20 um) | r09 floorplan |
| cells | about 38,000 (estimate) | 68,881 synthesized with one lane (r09); 68,577 with the RTL of commit `17e774f` (r10) | synthesis |
| starting utilization | 45% | 45.0% at the floorplan (synthesized cells and SRAMs over the core), 49% after placement repair, 50% after the clock tree | r09 |
| global-route overflow | none | 0 | r09, r10 |
| coverage and mutants | sign-off bars | pass; 29 of 30 mutants caught, the survivor listed in the verification plan | r09 sign-off |
| gate simulation, synthesized and final netlists | every run passes | pass, 24 of 24 | r09 sign-off, gatesim |

The lane count is 1: the specified function does not fit the requirements' estimate of about 38,000 cells, and
one lane comes nearest to it while it still sustains the full input rate on 128-symbol bursts (the specification,
Latency budget, and Size and lane count, which gives the cells of each unit). The planned size is corrected to
about 69,000 cells, which the locked planned size covers.

## Hold-fix buffers by cause

From `doc/hold_buffers.rst`, which `make hold-buffers` writes from the final database of run r09 and the hold
repair records of its placement, clock tree and global route stages (all corners and both modes together).

| cause | buffers | area (um2) | share of cell area |
|---|---|---|---|
| scan | 125 | 1,246.2 | 0.154% |
| SRAM pins | 0 | 0.0 | 0.000% |
| pass-through | 154 | 1,456.4 | 0.180% |
| domain crossing | 56 | 560.5 | 0.069% |
| reset release | 0 | 0.0 | 0.000% |
| input ports | 117 | 935.9 | 0.116% |
| output ports | 47 | 402.9 | 0.050% |
| register to register in one clock | 17 | 170.2 | 0.021% |
| total | 516 | 4,772.1 | 0.591% (limit 8%) |

## Release

Release 1.0 has not been made. It needs a sign-off run with `--release` on a database that the release commit
rebuilds from a clean checkout. The best routed database, r09, was built by commit `45ee523` with the RTL of
`e4c910c`, its feed points and hand-off views were committed later, and the RTL has changed since, so the release
waits for a full rebuild of the current commit.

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
placement and stitching, repair, clock trees, global and detailed routing, fill and GDS), then runs
`signoff run signoff/azurite_bdm.toml` and the project's own checks: the scan shift simulation on the final
netlist, the four-state reset simulation, the insertion and skew report (`scripts/clock_report.tcl`) and the
hold-buffer table by cause (`scripts/hold_buffers.tcl`, which writes `doc/hold_buffers.rst`). It fails at the end
if any of them failed. It takes about four hours on 8 threads. `make views` writes the hand-off views into `build/handoff/` (GDS, LEF, Liberty at
ss, tt and ff, each written in a session of its own, SDC of both modes, netlist and SPEF). `make check-views` reads
the views back against the netlist, the floorplan's pin sides and the block's own timing, and `make handoff`
copies the text views into `handoff/` once that passes. `make eco` builds the repair stage on the routed
database and `make antenna` the antenna rounds on the routed wires, neither of which is yet part of the chain
(runs r07 to r09). Other targets: `make sim`,
`make cases`, `make synth`, `make place`, `make cts`, `make route`, `make final`, `make picture` (placed
instances by unit) and `make routed-picture` (`runs/layout.png` from the final GDS).

`make power-sources` regenerates `signoff/power_sources.toml`, the grid's feed points at the met5 strap ends on the
west and east edges, from the power grid stage.
