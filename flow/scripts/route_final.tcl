source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
source flow/scripts/hold_record.tcl
source flow/scripts/slew_repair.tcl
source flow/scripts/antenna_split.tcl
set ::clock_tree_built 1
set stem [file rootname $::env(ROUTE_GLOBAL_OUTPUT)]

# global route of the upsized block
file delete ${stem}_congestion_final.rpt ${stem}_congestion.rpt
route_session ${stem}_upsized.odb ${stem}_congestion_final.rpt
report_corners "global route after the upsizing"
puts "pins over the slew limit after the upsizing: [expr {[llength [slew_violators]] / 2}]"

# setup and hold on the fresh route
# the fresh route reads a few paths below the setup margin that the second session's incremental routes
# passed, and its larger drivers make paths faster, which no later stage repaired before detailed routing
repair_timing -setup -setup_margin $route_setup_margin
record_shift_hold_repair 5_1_global_route_final ${stem}_final.odb
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion.rpt
estimate_parasitics -global_routing
report_corners "after setup and hold repair"

# last diodes
# nets that the hold buffers split or moved get their diodes, and nets that diodes alone leave over the
# rule may take a jumper to a higher layer
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -diode_only \
    -allow_congestion
set antenna_nets [check_antennas -report_file ${stem}_antenna_diodes.rpt]
puts "antenna violations after the last diodes: $antenna_nets nets"
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin \
        -allow_congestion
    set antenna_nets [check_antennas -report_file ${stem}_antenna.rpt]
    puts "antenna violations after jumpers and diodes: $antenna_nets nets"
}
if {$antenna_nets > 0} {
    upsize_antenna_loads ${stem}_antenna.rpt $antenna_buffer_sizes
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion.rpt
    set antenna_nets [check_antennas -report_file ${stem}_antenna.rpt]
    puts "antenna violations after upsizing their buffers: $antenna_nets nets"
}
check_placement -verbose

# overflow of the final routes
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion.rpt
estimate_parasitics -global_routing
report_corners "global route stage end"
puts "pins over the slew limit: [expr {[llength [slew_violators]] / 2}]"
foreach {match name} [lrange [slew_violators] 0 29] {
    puts "  $match"
}
set overflow 0
if {[file exists ${stem}_congestion.rpt]} {
    set handle [open ${stem}_congestion.rpt]
    set overflow [tcl::mathop::+ 0 {*}[lmap {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {set count}]]
    close $handle
}
puts "global route overflow: $overflow"
report_design_area

# detailed routing starts with no overflow, no antenna net and timing met on the global routes
set failures [timing_failures $route_exit_setup 0.0]
if {$overflow > $route_overflow_limit} {
    lappend failures "global route overflow $overflow"
}
if {$antenna_nets > 0} {
    lappend failures "$antenna_nets antenna nets on the global routes"
}
finish_stage $::env(ROUTE_GLOBAL_OUTPUT) $failures
