source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
set ::clock_tree_built 1
set input $::env(DETAIL_ROUTE_INPUT)
set output $::env(DETAIL_ROUTE_OUTPUT)
load_stage $input
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the global route stage passed this database on with no overflow, no antenna net and timing met
set_thread_count $route_threads
set drc_report [file rootname $output]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# routing violations
set handle [open $drc_report]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "routing violations: $violations"
set failures {}
if {$violations > 0} {
    lappend failures "$violations routing violations in $drc_report"
}
finish_stage $output $failures
