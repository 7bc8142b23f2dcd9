kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 23.528
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_fwd"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# clocks, scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.35]

# samples, west
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 10.6]

# forward link, west in and east out
[[timing.port]]
name = ["fwd_in*"]
modes = ["func"]
input_ns = [0.0, 6.9]

[[timing.port]]
name = ["fwd_out*"]
modes = ["func"]
output_ns = [0.0, 6.3]

# symbols, east
[[timing.port]]
name = ["sym_ready"]
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 5.9]

# descriptors, north; desc_ready takes the port's budget as an output delay
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# APB4, north
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# tester, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports in functional mode, where they carry no data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# throughput, from the workload run
[[goal]]
figure = "bench_sustained_msym_s"
min = 21.25

# outline, from 45% starting utilization of the frozen RTL's synthesized cells and the eight SRAMs
# (2,987.7 x 2,135.2 um, 1.40:1), with 1% for row, track and grid snapping
[[goal]]
figure = "die_area_um2"
max = 6450000
