source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
source flow/scripts/hold_record.tcl
source flow/scripts/slew_repair.tcl
source flow/scripts/antenna_split.tcl
set ::clock_tree_built 1
set stem [file rootname $::env(ROUTE_GLOBAL_OUTPUT)]

# global route with the diodes
file delete ${stem}_congestion_diodes.rpt ${stem}_congestion_design.rpt ${stem}_congestion.rpt
route_session ${stem}_diodes.odb ${stem}_congestion_diodes.rpt
report_corners "global route with the diodes"

# repair after the diodes
# the worst slew misses on the global routes of run r14 were on nets that had taken diodes, so slew and
# capacitance are repaired once more, and the nets that this changes get their diodes
puts "pins over the slew limit with the diodes: [expr {[llength [slew_violators]] / 2}]"
repair_design_routed ${stem}_congestion_design.rpt
report_corners "after repair_design"
puts "pins over the slew limit after repair_design: [expr {[llength [slew_violators]] / 2}]"

# timing after the slew repair
# the buffers and larger drivers of the slew repair cost run r15 0.22 ns of setup at the slow corner and
# 0.05 ns of hold at the fast one, which sign-off then found on the estimate-table read, on sym_valid and on
# two fwd_out outputs in shift, so setup and hold are repaired again ahead of the diodes
repair_timing -setup -setup_margin $route_setup_margin
record_shift_hold_repair 5_1_global_route_repair ${stem}_repair.odb
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion.rpt
estimate_parasitics -global_routing
report_corners "after repair_timing"

# setup again on the new routes
# the incremental route after the hold repair took the worst slack at ss from 0.155 to 0.094 ns in runs r17
# and r18, and extraction after detailed routing then read 0.07 to 0.11 ns less on the estimate-table read
# path (+0.020 and -0.013 ns)
repair_timing -setup -setup_margin $route_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion.rpt
estimate_parasitics -global_routing
report_corners "after the second setup repair"
puts "pins over the slew limit after repair_timing: [expr {[llength [slew_violators]] / 2}]"

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -diode_only \
    -allow_congestion
check_placement -verbose
puts "antenna violations on the global routes: [check_antennas] nets"
estimate_parasitics -global_routing
report_corners "after repair with the diodes"
puts "pins over the slew limit with the new diodes: [expr {[llength [slew_violators]] / 2}]"

# drivers left over the slew limit by the diodes take a larger size, which changes no net. repair_design
# would need a session of its own, since after repair_antennas it stopped with EST-0104 (run r15).
upsize_slew_drivers $route_driver_sizes
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose
set antenna_nets [check_antennas -report_file ${stem}_antenna_upsized.rpt]
puts "antenna violations on the global routes after upsizing: $antenna_nets nets"
report_corners "after upsizing"
puts "pins over the slew limit: [expr {[llength [slew_violators]] / 2}]"

# buffers in place of diode clusters
# The global routes of run r20b carried 12,849 diodes, and 308 single-load nets took ten or more.
# Timing repair after this, in the same session, stops with EST-0104, so the third session repairs it.
global_route -start_incremental
split_antenna_nets ${stem}_antenna_upsized.rpt
global_connect
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion.rpt
renumber_diodes
estimate_parasitics -global_routing
check_placement -verbose
puts "antenna violations on the global routes after the split: [check_antennas] nets"
report_corners "after the antenna split"
puts "pins over the slew limit after the split: [expr {[llength [slew_violators]] / 2}]"
foreach {match name} [lrange [slew_violators] 0 29] {
    puts "  $match"
}

report_design_area
save_stage ${stem}_upsized.odb
