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

# exit checks
# a stage passes its database on only when its checks hold, and a failed stage keeps its database under
# another name, so that make never takes it as built
proc timing_failures {setup_floor hold_floor} {
    set failures {}
    set setup [worst_slack slow max]
    if {$setup < $setup_floor} {
        lappend failures [format "setup at the slow corner %.3f ns, below %.3f ns" $setup $setup_floor]
    }
    foreach corner {slow typical fast} {
        set hold [worst_slack $corner min]
        if {$hold < $hold_floor} {
            lappend failures [format "hold at the %s corner %.3f ns, below %.3f ns" $corner $hold $hold_floor]
        }
    }
    return $failures
}

proc finish_stage {database failures} {
    if {[llength $failures]} {
        set failed [file rootname $database]_failed.odb
        write_db $failed
        error "stage failed: [join $failures {, }]; database kept as $failed"
    }
    puts "exit checks passed"
    save_stage $database
}
