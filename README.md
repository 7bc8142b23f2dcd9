# Azurite-BDM

Azurite-BDM is the preamble-less TDMA/SCPC burst demodulator of a satellite return-link processor. It captures each
burst that a descriptor announces into a ring buffer of eight SRAMs, estimates symbol timing (Oerder-Meyr) and
carrier phase (Viterbi-Viterbi) per block, smooths both across neighbouring blocks, replays the buffer through a
cubic Farrow interpolator, derotates, and sends 8-bit soft symbols to the turbo decoder. The block `azurite_bdm` is
one flat level in sky130hd, with 85 MHz as its core clock at ss 1.60 V 100 C.

![Routed layout, met1 to met5 of the final GDS, SRAM columns west and east (run r07)](runs/layout.png)

The design is not signed off. It is routed to GDS, and one whole sign-off run (r07) has been made on it, with
every miss listed in `signoff/pending`. The RTL is frozen at commit `e4c910c` (the specification, RTL freeze).
Run r08 rebuilt the block from synthesis with the power grid after the row cuts, the read-capture registers at
their SRAM pins, hold repair at all three corners, the shift budgets in the flow's constraints and electrical
repair on global routes, and reached the global route stage; it has not been routed in detail or signed off, so
the sign-off figures below are still those of r07. The main open items are clk_core's insertion delay (four tree
designs have missed 3.5 ns, so the floorplan is the next change), the global-route overflow at the SRAMs' top
edges, antenna repair, the routed ECO stage, and the `rtl` check, whose remaining failures come from registers
that synthesis merges.

## Targets and results

Figures are from run r07 on `build/backend/6_final.odb` (built by the scripts of commit `194bc1a`) unless another run is named. Those
that involve the SRAM rest on its typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_sustained_msym_s`) | at least 21.25 Msym/s | 21.251 Msym/s at the symbol port, one lane, 100 back-to-back 128-symbol bursts, occupancy flat | bench `workload`, commit of this README |
| setup at ss, 5% OCV, 0.35 ns uncertainty | no negative slack | -0.365 ns at ss, 25 endpoints (TNS -3.743 ns), on SRAM read paths, routed database unrepaired; r08: +0.057 ns after the tree, -0.474 ns on the first global routes before repair | r07 sign-off, slack; r08 flow |
| hold at ss, tt and ff in both modes | no negative slack | -0.290 ns at ss, -0.275 ns at tt, -0.174 ns at ff, 5 endpoints on scan inputs; -0.149 ns on apb_prdata outputs in shift mode; r08 after the tree: +0.364, +0.149 and +0.070 ns | r07 sign-off, slack; r08 flow |
| insertion delay per functional clock | at most 3.5 ns | clk_core 3.951 ns at ss (miss), 2.282 at tt, 1.528 at ff; clk_smp 3.253, clk_fwd 2.525, clk_apb 2.226 ns at ss | r07, `make clock-report` |
| skew within a domain and clk_smp to clk_core | at most 0.6 ns | clk_core 0.941 ns at ss and 0.642 ns at tt (miss), 0.460 ns at ff; clk_smp to clk_core 0.247 ns at ss; other clocks at most 0.29 ns | r07, `make clock-report` |
| clock-pin slew at tt | at most 150 ps | 1,129 ps, 3,042 of 10,091 pins over (miss) | r07 sign-off, clocks |
| hold-fix buffers | under 8% of cell area | not yet measured by cause: the table needs a routed database whose stages recorded their hold cells; r08 recorded 68 at placement and 363 at the tree | r08 flow |
| static IR drop per rail | at most 3% | 0.40% on VDD (7.3 mV) and VSS (7.1 mV) at tt on the workload run, fed at the 154 and 156 met5 strap ends; the SRAMs at 8 mW each | r07 sign-off, ir |
| die area (locked goal) | at most 6,450,000 um2 | 6,381,300 um2 (2,988.62 x 2,135.20 um) | r07, r08 floorplan |
| cells | about 38,000 (estimate) | 68,881 synthesized with one lane | r08 synthesis |
| starting utilization | 45% | 46.0% at placement (cells and SRAMs over the core), 50% after the clock tree | r08 |
| coverage and mutants | sign-off bars | pass; 29 of 30 mutants caught, the survivor listed in the verification plan | `signoff run --only ...,mutants`, commit of this README |
| gate simulation, synthesized and final netlists | every run passes | pass, 24 of 24 | r07 sign-off, gatesim |

The lane count is 1: the specified function does not fit the requirements' estimate of about 38,000 cells, and
one lane comes nearest to it while it still sustains the full input rate on 128-symbol bursts (the specification,
Latency budget, and Size and lane count, which gives the cells of each unit). The planned size is corrected to
about 69,000 cells, which the locked planned size covers.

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
database, which is not yet part of the chain (runs r07 and r08). Other targets: `make sim`,
`make cases`, `make synth`, `make place`, `make cts`, `make route`, `make final`, `make picture` (placed
instances by unit) and `make routed-picture` (`runs/layout.png` from the final GDS).

`make power-sources` regenerates `signoff/power_sources.toml`, the grid's feed points at the met5 strap ends on the
west and east edges, from the power grid stage.
