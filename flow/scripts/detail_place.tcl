source flow/scripts/load.tcl
load_stage $results/3_2_scan_stitch.odb

# legalization
# conb_1 beside some cells breaks npc.2, so it keeps a site clear on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $results/3_3_detail_place.odb
