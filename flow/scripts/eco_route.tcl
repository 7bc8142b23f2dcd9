source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
set ::clock_tree_built 1
set input $::env(ECO_ROUTE_INPUT)
set output $::env(ECO_OUTPUT)
set stem [file rootname $output]
set started [clock seconds]

proc elapsed {step} {
    global started
    puts "$step: [expr {[clock seconds] - $started}] s into the stage"
}

# the repaired block, in a session of its own
# routing in the session that made the repair crashed (signal 11) while the router wrote its pin access
# points back to the database (run r07). Routing in a session on a def of the block lost the module
# hierarchy, so that spef names no longer resolved, and copying its wires back into the block broke
# trunk wires (run r12).
load_stage $input.odb
read_guides $input.guide
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads

# nets that kept their wires are taken as routed, and only the rest and the violations are worked on
set drc_report ${stem}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $reroute_iterations
elapsed "detailed routing"
save_stage $output

