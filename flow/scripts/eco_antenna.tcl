source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
set ::clock_tree_built 1
set output $::env(ECO_OUTPUT)
set stem [file rootname $output]
set started [clock seconds]
load_stage $::env(ECO_ANTENNA_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
set drc_report [file rootname $::env(ECO_ANTENNA_INPUT)]_drc.rpt

proc elapsed {step} {
    global started
    puts "$step: [expr {[clock seconds] - $started}] s into the stage"
}

# antennas on the routed wires
# diodes go in beside the failing gates, and the router connects them and reroutes what they block. The
# global router's incremental pass inside the repair stopped with GRT-0183 while nets kept the trunk's
# double-width rule (run r12), so the rules are taken off every net for the rounds. Wires keep their width.
set rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
set antenna_nets [check_antennas]
for {set round 0} {$round < $eco_antenna_rounds && $antenna_nets > 0} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    set drc_report ${stem}_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $eco_route_iterations
    set antenna_nets [check_antennas]
    elapsed "antenna round $round"
}
puts "antenna violations after $round rounds of repair: $antenna_nets nets"

# the rules go back on, since extraction read the wide trunk and root wires of a net without its rule as
# open (132 clock nets in run r12)
foreach {net rule} $rules {
    $net setNonDefaultRule $rule
}
global_connect

# checks on the routed result
# the stage fails on a routing violation, a net of two or more pins without a wire, or a net that its
# extracted parasitics show open. Antenna breaks that the rounds leave are the sign-off run's to report.
set failures {}
set handle [open $drc_report]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "routing violations: $violations"
if {$violations > 0} {
    lappend failures "$violations routing violations in $drc_report"
}
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
puts "nets of two or more pins without a wire: [llength $unwired]"
foreach name [lrange $unwired 0 9] {
    puts "  $name"
}
if {[llength $unwired]} {
    lappend failures "[llength $unwired] nets without a wire"
}
save_stage $output
elapsed "saved"

# parasitics of the result and the connectivity of every net
# extraction drops the router's patches from the database in memory, so it follows the save. A net
# whose extracted network misses one of its pins is open.
write_corner_spefs $stem
foreach corner {slow typical fast} {
    read_spef -corner $corner $stem.$corner.spef
}
report_corners "eco end, extracted"
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
puts "pins over the slew limit, extracted: [regexp -all -line {\(VIOLATED\)$} $report]"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial_list [lindex [regexp -inline {Found \d+ partially unannotated drivers.*} $annotation] 0]
puts [join [lrange [split $partial_list \n] 0 20] \n]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend failures "no count of partially annotated nets in the annotation report"
} elseif {$partial > 0} {
    lappend failures "$partial nets open in the extracted parasitics"
}
elapsed "extracted"

# a failed stage keeps its database under another name, so that make does not take it as built
if {[llength $failures]} {
    file rename -force $output ${stem}_failed.odb
    error "eco stage failed: [join $failures {, }]; database kept as ${stem}_failed.odb"
}
