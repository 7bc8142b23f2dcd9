source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
set ::clock_tree_built 1
set input $::env(DETAIL_ROUTE_INPUT)
load_stage $input
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# overflow left by global routing, from the report beside its database
set congestion_report [file rootname $input]_congestion.rpt
set overflow 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set text [read $handle]
    close $handle
    foreach {match count} [regexp -all -inline {overflow:(\d+)} $text] {
        incr overflow $count
    }
}
puts "global route overflow: $overflow"

# detailed routing only with overflow at most the stated residue, and once setup is close
if {$overflow > $route_overflow_limit} {
    error "global routing left an overflow of $overflow, above $route_overflow_limit: detailed routing not started"
}
estimate_parasitics -global_routing
set setup [worst_slack slow max]
if {$setup < $route_setup_floor} {
    error [format "setup at the slow corner is %.3f ns, below %.3f ns: detailed routing not started" $setup $route_setup_floor]
}
set_thread_count $route_threads
detailed_route \
    -output_drc [file rootname $::env(DETAIL_ROUTE_OUTPUT)]_drc.rpt -verbose 1
save_stage $::env(DETAIL_ROUTE_OUTPUT)
