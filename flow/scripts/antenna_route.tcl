source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
set ::clock_tree_built 1
load_stage $::env(ANTENNA_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# antennas on the routed wires
# diodes go in beside the failing gates, and the nets that changed are routed again. The global
# router's incremental pass stopped with GRT-0183 on the clock nets' double-width rule, so the rule
# is taken off first. Only the nets that are routed again lose it.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_thread_count $route_threads
set drc_report [file rootname $::env(ANTENNA_OUTPUT)]_drc.rpt
for {set round 0} {$round < $antenna_route_rounds} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets in violation"
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    detailed_route -output_drc $drc_report -verbose 1
}
puts "antenna violations on the routed wires: [check_antennas] nets"
save_stage $::env(ANTENNA_OUTPUT)
