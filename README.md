# Azurite-BDM

Azurite-BDM is the preamble-less TDMA/SCPC burst demodulator of a satellite return-link processor. It captures each
burst that a descriptor announces into a ring buffer of eight SRAMs, estimates symbol timing (Oerder-Meyr) and
carrier phase (Viterbi-Viterbi) per block, smooths both across neighbouring blocks, replays the buffer through a
cubic Farrow interpolator, derotates, and sends 8-bit soft symbols to the turbo decoder. The block `azurite_bdm` is
one flat level in sky130hd, with 85 MHz as its core clock at ss 1.60 V 100 C.

![Routed layout, met1 to met5 of the final GDS, SRAM columns west and east (run r07)](runs/layout.png)

The design is not signed off. It is routed to GDS, and one whole sign-off run (r07) has been made on it, with
every miss listed in `signoff/pending`. The RTL is frozen at commit `e4c910c` (the specification, RTL freeze).
The main open items are the clock tree's insertion delay and clock-pin slew, antenna repair, the residue of
global-route overflow at the SRAM edges, and the repair of the last setup and hold misses on the routed database.

## Targets and results

Figures are from run r07 on `build/backend/6_final.odb` unless another run is named. Those that involve the SRAM
rest on its typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_sustained_msym_s`) | at least 21.25 Msym/s | 21.251 Msym/s, one lane, 128-symbol bursts | r07 sign-off, bench |
| setup at ss, 5% OCV, 0.35 ns uncertainty | no negative slack | -0.365 ns at ss, 25 endpoints (TNS -3.743 ns), on SRAM read paths; the routed database is not yet repaired | r07 sign-off, slack |
| hold at ss, tt and ff in both modes | no negative slack | -0.290 ns at ss, -0.275 ns at tt, -0.174 ns at ff, 5 endpoints on scan inputs; -0.149 ns on apb_prdata outputs in shift mode | r07 sign-off, slack |
| insertion delay per functional clock | at most 3.5 ns | clk_core 3.951 ns at ss (miss), 2.282 at tt, 1.528 at ff; clk_smp 3.253, clk_fwd 2.525, clk_apb 2.226 ns at ss | r07, `make clock-report` |
| skew within a domain and clk_smp to clk_core | at most 0.6 ns | clk_core 0.941 ns at ss and 0.642 ns at tt (miss), 0.460 ns at ff; clk_smp to clk_core 0.247 ns at ss; other clocks at most 0.29 ns | r07, `make clock-report` |
| hold-fix buffers | under 8% of cell area | 0.19% (160 buffers, 1,481 um2) | r07, `make hold-buffers` |
| static IR drop per rail | at most 3% | 0.40% on VDD (7.3 mV) and VSS (7.1 mV) at tt on the workload run, fed at the 154 and 156 met5 strap ends; the SRAMs at 8 mW each | r07 sign-off, ir |
| cells | about 38,000 (estimate) | 69,227 synthesized with one lane (69,551 in the trial) | r01, r07 sign-off, size |
| starting utilization | 45% | 45.0% at floorplan, 50% after the clock tree | r05, r07 |
| coverage and mutants | sign-off bars | pass; four survivors listed in the verification plan | r07 sign-off |
| gate simulation, synthesized and final netlists | every run passes | pass, 24 of 24 | r07 sign-off, gatesim |

The lane count is 1: it comes nearer to the estimated size, and one lane still sustains the full input rate on
128-symbol bursts (the specification, Size and lane count). The locked planned size of 76,000 cells is twice the
requirements' estimate; this is listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM behavioural model |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test cases, one folder per testbench run |
| `flow/` | constraints by mode, flow settings and the flow's Tcl stages |
| `signoff/` | sign-off configuration, locked limits, open items |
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
hold-buffer table by cause (`scripts/hold_buffers.tcl`). It fails at the end if any of them failed. It takes
about three hours on 8 threads. `make views` writes the hand-off views into `build/handoff/` (GDS, LEF, Liberty at
ss, tt and ff, each written in a session of its own, SDC of both modes, netlist and SPEF). `make eco` builds the
repair stage on the routed database, which is not yet part of the chain (run r07). Other targets: `make sim`,
`make cases`, `make synth`, `make place`, `make cts`, `make route`, `make final`, `make picture` (placed
instances by unit) and `make routed-picture` (`runs/layout.png` from the final GDS).

`make power-sources` regenerates `signoff/power_sources.toml`, the grid's feed points at the met5 strap ends on the
west and east edges, from the power grid stage.
