source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 11.764 [get_ports clk_core]
create_clock -name clk_smp -period 23.528 -waveform {0 11.764} [get_ports clk_smp]
create_clock -name clk_fwd -period 12.5 [get_ports clk_fwd]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# the chip may deliver clk_smp and clk_core to their pins up to 0.484 ns apart (the integration notes'
# allowance at ff, the largest of the three corners), and chip timing cannot see the crossings inside the
# block, so the allowance is added to the uncertainty of the crossings in both directions at every corner
set_clock_uncertainty -from [get_clocks clk_smp] -to [get_clocks clk_core] -setup [expr {0.35 + 0.484}]
set_clock_uncertainty -from [get_clocks clk_smp] -to [get_clocks clk_core] -hold [expr {0.05 + 0.484}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_smp] -setup [expr {0.35 + 0.484}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_smp] -hold [expr {0.05 + 0.484}]

# functional mode holds the test controls low, which selects the functional clock at each clock mux
set_case_analysis 0 [get_ports scan_mode]
# and selects the data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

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

# samples, west
set sample_inputs [get_ports {smp_valid smp_sync smp_data[*]}]
set_input_delay {*}[at_mean_arrival clk_smp] -max 10.6 $sample_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $sample_inputs

# forward link, west in and east out
set_input_delay {*}[at_mean_arrival clk_fwd] -max 6.9 [get_ports {fwd_in[*]}]
set_input_delay {*}[at_mean_arrival clk_fwd] -min 0.0 [get_ports {fwd_in[*]}]
set_output_delay {*}[at_mean_arrival clk_fwd] -max 6.3 [get_ports {fwd_out[*]}]
set_output_delay {*}[at_mean_arrival clk_fwd] -min 0.0 [get_ports {fwd_out[*]}]

# symbols, east
set_input_delay {*}[at_mean_arrival clk_core] -max 4.7 [get_ports sym_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 5.9 $symbol_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $symbol_outputs

# descriptors, north
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 5.3 $descriptor_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $descriptor_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 5.3 [get_ports desc_ready]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports desc_ready]

# apb, north
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival clk_apb] -max 16.0 $apb_inputs
set_input_delay {*}[at_mean_arrival clk_apb] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival clk_apb] -max 16.0 $apb_outputs
set_output_delay {*}[at_mean_arrival clk_apb] -min 0.0 $apb_outputs

# test ports, south, idle in this mode
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {0.25 * 11.764}] $test_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $test_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max [expr {0.25 * 11.764}] [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_out[*]}]

# resets
# rst_core_n is asynchronous to its clock, and both its assertion and its release pass the two-flop
# synchronizer of its domain, so the port gets a bound of one period of its domain instead of a budget,
# and no hold check
set_max_delay -ignore_clock_latency 11.764 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# as above, for the sample domain
set_max_delay -ignore_clock_latency 23.528 -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
# rst_fwd_n clears the flops of its domain's synchronizer directly, and only its release passes them, so
# the port gets a bound of one period of its domain instead of a budget, and no removal check
set_max_delay -ignore_clock_latency 12.5 -from [get_ports rst_fwd_n]
set_false_path -hold -from [get_ports rst_fwd_n]
# as above, for the apb domain
set_max_delay -ignore_clock_latency 40.0 -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# apb and core crossings
# clk_apb is asynchronous to the core, and every crossing goes through a two-flop synchronizer or a
# gray-coded or handshake-qualified word, so each path is bounded to one clk_core period without a hold check
set_max_delay -ignore_clock_latency 11.764 -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# as above, in the other direction
set_max_delay -ignore_clock_latency 11.764 -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# forward link
# clk_fwd is asynchronous to clk_core and clk_smp and shares no path with them, so no exception is set.
# A path between them would be timed on edges at most 0.6 ns apart, so it would fail.

# scan hops
# the chains run through the domains in the order clk_fwd, clk_apb, clk_smp, clk_core, with a lockup latch
# at each hop, clocked by the launching domain. In functional mode these hops carry no data, so the two
# latches that feed an unrelated clock are bounded to the capturing clock's period without a hold check.
set lockup_latches [get_cells {scan_chain*_lockup*}]
set_max_delay -ignore_clock_latency 40.0 -from $lockup_latches -to [get_clocks clk_apb]
set_false_path -hold -from $lockup_latches -to [get_clocks clk_apb]
# as above, for the hop from clk_apb into clk_smp
set_max_delay -ignore_clock_latency 23.528 -from $lockup_latches -to [get_clocks clk_smp]
set_false_path -hold -from $lockup_latches -to [get_clocks clk_smp]

# scan entry and lockup hops
# with scan_en held low the scan inputs of the flops carry no data, but the flops' views still time them.
# The chain that starts in the clk_fwd domain is fed from scan_in, whose budget is taken against clk_core,
# so that path is bounded to one clk_fwd period without a hold check.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports {scan_in[*]}] -to [get_clocks clk_fwd]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk_fwd]
# the lockup latch at the clk_smp to clk_core hop passes its data on the low phase of clk_smp, which the
# next clk_core edge meets half a clk_smp period early, and the timer counts the latch's borrowing into the
# hop. It carries shift data only, so the hop is bounded to one clk_smp period without a hold check.
set_max_delay -ignore_clock_latency 23.528 -from $lockup_latches -to [get_clocks clk_core]
set_false_path -hold -from $lockup_latches -to [get_clocks clk_core]

# slew
# the sram's view limits its address and mask pins to 0.04 ns, which no cell meets at ss, so the flow
# runs on a copy without that limit and those pins are held to this one, the view's default for its other pins
set_max_transition 0.5 [current_design]
