source flow/scripts/load.tcl
load_stage $results/2_2_pdn.odb

# taps
# the halo keeps short rows out beside the srams, since a row under 14 um there would get no tap
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 14.0
global_connect

# supply check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage $results/2_3_tapcell.odb
