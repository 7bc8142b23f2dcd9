source flow/scripts/load.tcl
load_stage $results/2_2_tapcell.odb
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# logic grid
# met1 rails under the rows, met4 upright and met5 across, fed where the straps end on the block edges
define_pdn_grid -name logic -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid logic -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid logic -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 2.0}] -extend_to_boundary
add_pdn_stripe -grid logic -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset [expr {$met5_strap_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid logic -layers {met1 met4}
add_pdn_connect -grid logic -layers {met4 met5}

# sram grid
# the srams block met1 to met4, so only the met5 straps cross them, joined to their met4 supply rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# supply check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage $results/2_3_pdn.odb
