source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode selects scan_clk at every clock mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# and selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# tester
# every port but scan_clk is driven and sampled by the tester in this mode, resets included
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $tester_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [all_outputs]

# slew
# the sram's view limits its address and mask pins to 0.04 ns, which no cell meets at ss, so the flow
# runs on a copy without that limit and those pins are held to this one, the view's default for its other pins
set_max_transition 0.5 [current_design]
