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

proc worst_slack {corner delay} {
    set worst [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    return [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
}

proc report_corners {title} {
    puts "--- $title"
    puts "slow setup: [slack_summary slow max]"
    puts "fast hold: [slack_summary fast min]"
    puts "typical hold: [slack_summary typical min]"
    puts "slow hold: [slack_summary slow min]"
}
