# Azurite-BDM

Azurite-BDM is the preamble-less TDMA/SCPC burst demodulator of a satellite return-link processor. It captures each
burst that a descriptor announces into a ring buffer of eight SRAMs, estimates symbol timing (Oerder-Meyr) and
carrier phase (Viterbi-Viterbi) per block, smooths both across neighbouring blocks, replays the buffer through a
cubic Farrow interpolator, derotates, and sends 8-bit soft symbols to the turbo decoder. The block `azurite_bdm` is
one flat level in sky130hd, with 85 MHz as its core clock at ss 1.60 V 100 C.

![Placed layout, instances coloured by unit, SRAMs in grey (run r03)](runs/layout.png)

The design is not signed off. It is at the trial-netlist stage: the RTL passes every testbench run against the
bit-exact reference model, and the flow runs through placement and repair. Clock trees, routing, GDS and a full
sign-off run are still to come. A first stock clock tree and global route (r04) missed the insertion and skew
limits and left 30,161 global-route overflow in one dense spot of the centre band, so detailed routing was not
started.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_sustained_msym_s`) | at least 21.25 Msym/s | 21.251 Msym/s, one lane, 128-symbol bursts | `signoff --only bench`, workload run |
| setup at ss, 5% OCV, 0.35 ns uncertainty | no negative slack | clk_core -0.350 ns (9 endpoints), other clocks met; ideal clocks, placement parasitics | r03 |
| hold at ss, tt and ff in both modes | no negative slack | ff +0.097 ns with ideal clocks; not measured with clock trees | r03 |
| insertion delay per functional clock | at most 3.5 ns | clk_core 4.865 ns at ss with a stock tree (placement parasitics); clk_smp 3.41, clk_fwd 2.13, clk_apb 1.84 ns | r04 |
| skew within a domain and clk_smp to clk_core | at most 0.6 ns | clk_core 1.124 ns, clk_smp to clk_core 1.303 ns at ss; other clocks at most 0.14 ns | r04 |
| hold-fix buffers | under 8% of cell area | 0.32% (248 buffers) after the first tree, before routing | r04 |
| static IR drop per rail | at most 3% | estimated 0.6% in the specification; not measured | |
| cells | about 38,000 (estimate) | 69,551 with one lane, 82,758 with two | r01 |
| starting utilization | 45% | 45.0% at floorplan, 49% after repair | r03 |
| bench coverage and mutants | sign-off bars | pass; four survivors listed in the verification plan | `signoff --only coverage,mutants` |
| gate simulation of the synthesized netlist | every run passes | all twelve runs pass from random and all-ones starts (69,227 cells); the final netlist does not exist yet | `signoff --only size,gatesim` |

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
placed database, the floorplan check and the scan shift simulation. From a clean checkout it took about 7 minutes. Other targets: `make sim` runs the twelve testbench runs,
`make cases` regenerates the test cases, `make synth`, `make floorplan` and `make place` build the flow's stages
under `build/flow/`, and `make picture` draws `runs/layout.png` from the placed database.
