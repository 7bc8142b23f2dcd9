source flow/scripts/load.tcl
load_stage $results/3_3_detail_place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/scripts/slack_report.tcl
source flow/scripts/hold_record.tcl

# port buffers
# left to itself the command picks a delay cell (clkdlybuf4s15_1) for every port
buffer_ports -buffer_cell $port_buffer
detailed_placement

estimate_parasitics -placement
report_corners "placed"

# electrical repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
report_corners "after repair_design"

# timing repair at both corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
record_hold_repair 3_4_repair $results/3_4_repair.odb -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair_timing"

# per clock at the slow corner
foreach clock {clk_core clk_smp clk_fwd clk_apb scan_clk} {
    puts "slow setup $clock: [slack_summary slow max -path_group $clock]"
}
report_design_area

save_stage $results/3_4_repair.odb
