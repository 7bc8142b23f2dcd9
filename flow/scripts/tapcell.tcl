source flow/scripts/load.tcl
load_stage $results/2_1_floorplan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}

# taps
# the halo keeps short rows out beside the srams, since a row under 14 um there would get no tap.
# The rows are cut here, ahead of the grid, so that the met1 rails follow only the rows that remain.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 14.0
global_connect

save_stage $results/2_2_tapcell.odb
