source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_stage $input
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# fillers and metal fill out
# the final database carries metal fill, which would block the new routes, so it is taken out here and
# inserted again once routing is done. Both go before the parasitics are read, since taking them out
# afterwards stopped repair_timing with EST-0104.
remove_fillers
set metal_fill [$block getFills]
foreach fill $metal_fill {
    odb::dbFill_destroy $fill
}
puts "[llength $metal_fill] metal fill shapes removed"

# parasitics of each corner, as extracted beside the routed database
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $input].$corner.spef
    }
} else {
    puts "$input has no signal wires, so its parasitics are estimated from placement"
    estimate_parasitics -placement
}
report_corners "eco start"

# instance and net state before the edits
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[instance_state $inst]]
    }
    return [lsort $pins]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [instance_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_state $net]
}

# electrical and timing repair at both corners
# slew and capacitance first, since the routed wires of long buffer chains broke the 0.5 ns limit
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_corners "after repair_timing"

# legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $instances_before $name]
            && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "[llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells, for the frozen placement check
set added {}
set resized {}
set moved {}
set remaining [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set remaining $name 1
    if {![dict exists $instances_before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $instances_before $name] master x y orient
    lassign [instance_state $inst] new_master new_x new_y new_orient
    if {$master ne $new_master} {
        lappend resized $name
    } elseif {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $instances_before] {expr {[dict exists $remaining $name] ? [continue] : $name}}]
set changes [file rootname $output]_changes.txt
set handle [open $changes w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    puts "$kind cells: [llength $names]"
    foreach name [lsort $names] {
        puts $handle "$kind $name"
    }
}
close $handle

# wires of nets whose pins changed or moved
set changed 0
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "$changed nets changed, $destroyed of them lose their wires for rerouting"

# routing of the changed nets
global_route -end_incremental
set_thread_count $route_threads
set route_arguments [list -output_drc [file rootname $output]_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# antennas
# rerouted long nets can break the antenna rules again, so repair and route until they are clean
for {set round 0} {$round < $eco_antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_arguments
}
puts "antenna violations after $eco_antenna_rounds rounds of repair: [check_antennas] nets"

# fillers, supplies and metal fill
filler_placement $fill_cells
global_connect
check_placement
if {[llength $metal_fill]} {
    density_fill -rules $metal_fill_rules
}
save_stage $output
