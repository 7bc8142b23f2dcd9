source flow/scripts/load.tcl
load_stage $results/3_3_detail_place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# slack reports
proc slack_summary {corner delay args} {
    set failing [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0 {*}$args]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [$path slack]}]
    }
    set worst [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
    return [format "wns %.3f ns tns %.3f ns, %d failing endpoints" $wns [sta::time_sta_ui $total] [llength $failing]]
}

proc report_corners {title} {
    puts "--- $title"
    puts "slow setup: [slack_summary slow max]"
    puts "fast hold: [slack_summary fast min]"
    puts "slow hold: [slack_summary slow min]"
}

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
repair_timing -hold -hold_margin $hold_margin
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
