# floorplan
set core_utilization 0.45
set core_margin 10.0
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_edge_strip 60.0
set sram_channel 80.0
set north_channel 120.0
set sram_halo 2.0

# sram edges against the global-route grid
# the sram's met1, met2 and met4 obstructions stop 0.62 um inside its outline. Where they reach into a
# routing cell by even a fraction of a micron, the global router counts no vertical capacity in it, and
# every pin along that edge overflows. With the top edge 0.62 um above a multiple of the 6.9 um cell
# height, the obstructions end on a cell boundary (run r09).
set sram_top_grid 6.9
set sram_top_offset 0.62

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_spacing_tracks 2

# power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# placement
set place_density 0.45
set fence_fill 0.45
set fence_gap 20.0
set fence_min_width 60.0
set rank_offset 10.0
set rank_pitch 16.0
set north_fence_width 400.0

# read-capture registers stand this far outside the sram halo, and within the reach of their dout pin
set read_register_gap 3.0
set read_register_reach 120.0

# units by region, in data-flow order across the center band
set west_units {u_sample_input u_capture u_om_estimator}
set middle_units {u_buffer_control u_estimate_table u_cordic_vector u_replay_control g_lane u_vv_estimator u_derotator}
set east_units {u_symbol_output}
set descriptor_units {u_descriptor_queue}
set apb_units {u_apb_regs u_config_sync u_status_sync u_result_fifo u_event_counters}

# routing
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# repair
set port_buffer sky130_fd_sc_hd__buf_4
set setup_margin 0.0
set hold_margin 0.1
set slew_margin 10
set cap_margin 10
