source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
set ::clock_tree_built 1
set output $::env(ANTENNA_OUTPUT)
set stem [file rootname $output]
set started [clock seconds]
load_stage $::env(ANTENNA_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
set drc_report [file rootname $::env(ANTENNA_INPUT)]_drc.rpt

proc elapsed {step} {
    global started
    puts "$step: [expr {[clock seconds] - $started}] s into the stage"
}

# the report escapes brackets in names, which the database may keep or not
proc report_object {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {\\ ""} $name]]
    }
    if {$object eq "NULL"} {
        error "antenna report names $name, which the block does not have"
    }
    return $object
}

# net, cell and pin of each gate in the report, or of each gate over a rule
proc report_gates {report {violated_only 0}} {
    set handle [open $report]
    set gates {}
    set gate ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            set net [report_object Net $net_name]
            set gate ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin]} {
            set gate [list $net [report_object Inst $inst_name] $pin]
            if {!$violated_only} {
                lappend gates $gate
            }
        } elseif {$violated_only && $gate ne "" && [string match *VIOLATED* $line] && $gate ni $gates} {
            lappend gates $gate
        }
    }
    close $handle
    return $gates
}

# every placed cell is locked, so that legalization moves only the new ones
proc lock_placed {block} {
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    return $placed
}

# antennas on the routed wires
# A diode goes only beside each gate that check_antennas reports, every other cell stays where it is, and
# only the nets that take a diode lose their wires for the router. repair_antennas would also put diodes on
# clock nets and move their neighbours.
set diode_master [[ord::get_db] findMaster $antenna_diode]
# a round that does not lower the count of nets ends the rounds
set antenna_nets [check_antennas -report_file ${stem}_antenna.rpt]
set antenna_start $antenna_nets
puts "antenna violations on the routed wires: $antenna_nets nets"
set previous [expr {$antenna_nets + 1}]
for {set round 0} {$round < $antenna_rounds && $antenna_nets > 0 && $antenna_nets < $previous} {incr round} {
    set previous $antenna_nets
    set placed [lock_placed $block]
    set repaired {}
    set diodes 0
    foreach gate [report_gates ${stem}_antenna.rpt] {
        lassign $gate net inst pin_name
        set diode [odb::dbInst_create $block $diode_master antenna_${round}_$diodes]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        dict set repaired $net 1
        incr diodes
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    foreach net [dict keys $repaired] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "round $round: $diodes diodes on [dict size $repaired] nets"
    set drc_report ${stem}_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $reroute_iterations
    set antenna_nets [check_antennas -report_file ${stem}_antenna.rpt]
    elapsed "antenna round $round"
}
puts "antenna violations after $round rounds of repair: $antenna_nets nets"

# buffers at the gates that the diodes left over the rule
# The router joins a diode to its net by any branch, and a diode on another branch than a long met1 or
# met2 run into a gate does not protect that gate (flop data pins at side-area ratios of 443 and 449
# against 400, run r22). Such a gate gets a buffer beside it, so that the long wire ends on the buffer's
# gate area, 4.7 times a flop input's for buf_8. A gate on a path within the setup margin by the
# placement estimate keeps its diode alone.
if {$antenna_nets > 0} {
    estimate_parasitics -placement
    set buffer_master [[ord::get_db] findMaster $antenna_split_buffer]
    global_route -start_incremental
    set placed [lock_placed $block]
    set buffered {}
    set index 0
    foreach gate [report_gates ${stem}_antenna.rpt 1] {
        lassign $gate net inst pin_name
        set iterm [$inst findITerm $pin_name]
        set gate_name [$inst getName]/$pin_name
        if {[$net getSigType] ne "SIGNAL"} {
            puts "  $gate_name left: [$net getSigType] net"
            continue
        }
        # the pin's own slack, since a search through each pin took over half an hour here
        set slack [get_property [sta::find_pin $gate_name] slack_max]
        if {[string is double -strict $slack] && $slack < $route_setup_margin} {
            puts [format "  %s left: %.3f ns of setup slack" $gate_name $slack]
            continue
        }
        while {[$block findInst antenna_buffer_$index] ne "NULL" || [$block findNet antenna_buffer_net_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $buffer_master antenna_buffer_$index]
        set gate_net [odb::dbNet_create $block antenna_buffer_net_$index]
        $iterm disconnect
        $iterm connect $gate_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $gate_net
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend buffered $gate_name
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    puts "[llength $buffered] gates buffered: [join $buffered {, }]"
    if {[llength $buffered]} {
        set drc_report ${stem}_drc.rpt
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $reroute_iterations
        set antenna_nets [check_antennas -report_file ${stem}_antenna.rpt]
    }
    elapsed "antenna buffers"
    puts "antenna violations after the buffers: $antenna_nets nets"
}

global_connect

# checks on the routed result
# The stage fails on a routing violation, a net of two or more pins without a wire, a net that its
# extracted parasitics show open, more antenna nets than the rounds started with, and a slack below zero
# that is worse than at the start of the repair. Misses that the stage does not make worse are the
# sign-off run's to report.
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
if {$antenna_nets > $antenna_start} {
    lappend failures "$antenna_nets antenna nets, against $antenna_start before the rounds"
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
report_corners "antenna stage end, extracted"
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

# slack against the start of the repair, as the eco stage recorded it
set handle [open [file rootname $output]_start.txt]
set start [read $handle]
close $handle
foreach {corner delay} {slow max slow min typical min fast min} {
    set slack [worst_slack $corner $delay]
    set before [dict get $start $corner,$delay]
    puts [format "worst %s slack at the %s corner %.3f ns, %.3f ns before the repair" $delay $corner $slack $before]
    if {$slack < 0.0 && $slack < $before} {
        lappend failures [format "%s slack at the %s corner %.3f ns, worse than %.3f ns" $delay $corner $slack $before]
    }
}

# a failed stage keeps its database under another name, so that make does not take it as built
if {[llength $failures]} {
    file rename -force $output ${stem}_failed.odb
    error "antenna stage failed: [join $failures {, }]; database kept as ${stem}_failed.odb"
}
