# tie cells, each within this many um of its load
set tie_cell sky130_fd_sc_hd__conb_1
set tie_separation 2

# clock tree
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# leaf clusters of 40 registers over 200 um gave 150 to 170 ps of clock slew at tt, just over the
# 150 ps limit, at 4,164 clock pins (run r10); 28 over 150 um stay under it in placement estimates
set cts_cluster_size 28
set cts_cluster_diameter 150
set cts_buffer_distance 800
set cts_delay_buffer sky130_fd_sc_hd__clkbuf_8

# the clk_smp root is delayed until its crossing flops see clk_core within this much at the slow corner
set smp_match_tolerance 0.15
set smp_match_limit 12

# trunk wires
# A double-width rule on met3 and met4 saves a few ps on each 800 um segment, whose own wire adds about
# 10 ps at 0.157 ohm/um, and incremental routing redraws ruled wires to the default rule, which broke clock
# nets in the routed repair (runs r12 and r13). The trunk routes at the default width, so that the routed
# repair can stay in the chain.
set trunk_rule clock_trunk
set trunk_width 0
set trunk_spacing 0

# post-tree repair
set cts_setup_margin 0.05
set cts_hold_margin 0.08
# setup at ss that the tree stage must reach on placement parasitics; hold must reach zero at each corner
set cts_exit_setup 0.0

# global route
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set route_congestion_iterations 30
# the worst path lost 0.34 ns from the global-route estimate to sign-off's extraction (run r10)
set route_setup_margin 0.25
set route_driver_sizes {2 4 8}
# 181 of the 269 nets over the slew limit after extraction were repair buffers driving about 1.1 mm (run r14),
# which the global-route estimate had passed
set route_max_wire_length 600
set route_hold_margin 0.08
# the shift budgets of the outputs are this much tighter for the hold repairs on the global routes
set output_hold_allowance 0.1
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
# 43 of the 47 nets that broke a rule after detailed routing had no diode (run r14), so every repair on the
# global routes is a diode, and more nets get one
set antenna_ratio_margin 50
# a net whose diodes outnumber its gates, or that breaks the rule after the second session's upsizing, takes
# a buffer beside its gates in place of its diodes when the gates lie within this many um of each other
set antenna_split_buffer sky130_fd_sc_hd__buf_8
set antenna_split_reach 50
# a macro input pin whose driver stands farther than this, in um, takes a buffer at the pin
set antenna_macro_reach 100
# sizes that a buffer at the end of a net still over the rule may take
set antenna_buffer_sizes {8 12 16}
# rounds of diode repair on the routed wires, each followed by routing of what changed
set antenna_rounds 3

# the global route stage passes its database on only with no overflow, hold met at each corner and
# setup at ss at least this. The last diodes took one run from +0.258 ns after repair_timing to -0.068 ns
# (run r26), and the routed repair then takes the rest by sizing (-0.832 to +0.231 ns extracted, run r27)
set route_overflow_limit 0
set route_exit_setup -0.1
set route_threads 12
# routing passes of the antenna rounds and the routed repair, on a database already routed
set reroute_iterations 40

# finish
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set metal_fill_rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
set layout_tech $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
set layout_lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    [file normalize build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef]]
set layout_gds [list {*}[glob $::env(FLOW_HOME)/platforms/sky130hd/gds/*.gds] \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds]

# metal fill shapes stream to the kit's fill datatype on each mask layer
set fill_layers {met1 36/28 met2 41/28 met3 34/28 met4 51/28 met5 59/28}

# clock trunk
# clk_core leaves its mux through eight clkbuf_16 beside it, one for each eighth of the registers,
# and each trunk level below splits its part in four, with one buffer for each quarter
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_levels 2
# runs longer than this, in um, get a repeater at their middle
set trunk_run_limit 1200
# the registers of a tap span at most this much, in um of width plus height, and a split leaves at
# least the tap minimum of registers on each side
set tap_reach 600
set tap_minimum 60
# a lane's read-capture registers stand in small groups at their sram pins along both columns
set lane_tap_minimum 8
set lane_tap_reach 300
# the clock muxes drive the roots of the trees, and mux2_4 took 0.66 ns at ss into the trunk's first level
set clock_mux_cell sky130_fd_sc_hd__mux2_8
# a tap gets delay buffers until its registers' mean arrival is this close, in ns, to the latest tap's
set tap_match_tolerance 0.2
set tap_match_limit 8
# sram clock pins this close, in um, share one branch buffer
set sram_pin_reach 250
# an sram branch gets delay buffers until its pins are this close, in ns, to the registers' median arrival
set sram_match_tolerance 0.1
set sram_match_limit 8
# a clock leaf whose registers span more than this, in um of width plus height,
# is split, and one set farther than half of it from its registers is moved to them
set leaf_reach 300

set clock_port_buffer sky130_fd_sc_hd__clkbuf_8
# the clk_apb root is delayed until its latest register is this close, in ns, to clk_core's median
set apb_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set apb_match_tolerance 0.5
set apb_delay_limit 8
# the clk_fwd root likewise, with a smaller delay cell, since each clkdlybuf4s50_2 adds about 0.95 ns at ss
# and the ranks must end between the shift limit below the port registers' mean and the 3.5 ns insertion limit
set fwd_delay_cell sky130_fd_sc_hd__clkdlybuf4s25_1
set fwd_match_tolerance 0.75
set fwd_delay_limit 8

# routed repair
# sizes that a driver left over the slew limit may take, and the passes after the setup repair
set eco_driver_sizes {2 4 8 12 16}
set eco_slew_passes 3
set eco_slew_buffer sky130_fd_sc_hd__buf_8
set eco_setup_margin $route_setup_margin
set eco_hold_margin $route_hold_margin
