source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
source flow/scripts/hold_record.tcl
source flow/scripts/slew_repair.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stem [file rootname $output]
set started [clock seconds]
load_stage $input
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

proc elapsed {step} {
    global started
    puts "$step: [expr {[clock seconds] - $started}] s into the stage"
}

# net names
# the trunk names some nets after cells, and a spef node of such a net reads as a pin of that cell
# (STA-1652), so those nets would lose their parasitics. They take the suffix that the extraction and
# finish stages give them.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "$renamed nets renamed apart from cells"

# parasitics of each corner, extracted beside the routed database
foreach corner {slow typical fast} {
    read_spef -corner $corner [file rootname $input].$corner.spef
}
report_corners "eco start"
set handle [open ${stem}_start.txt w]
foreach {corner delay} {slow max slow min typical min fast min} {
    puts $handle [list $corner,$delay [worst_slack $corner $delay]]
}
close $handle
elapsed "parasitics read"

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
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

proc block_state {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [net_state $net]
    }
    return $nets
}

set instances_before [dict create]
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [instance_state $inst]
}
set nets_before [block_state $block]
global_route -start_incremental

# diodes on clock nets
# The global route stage gives each of its sessions' routes diodes with a 50% margin, so a clock net collects
# them session after session. A lane leaf of run r29 carried 42 for four gates on its routed wires, whose
# side-area ratios of at most 1,724 need one diode an island, and their pins took the leaf to 0.253 pF of wire
# and 0.644 ns of slew at ss. Every diode on a clock net is taken out here, the net is routed again, and the
# antenna rounds on the routed wires put a diode only beside a gate that is still over the rule. The repair
# below still times these nets on their extracted parasitics, which are the slower.
set clock_diodes {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend clock_diodes [$iterm getInst]
        }
    }
}
foreach diode $clock_diodes {
    odb::dbInst_destroy $diode
}
puts "[llength $clock_diodes] diodes on clock nets taken out"

# clock network
# the trees stay as routed. Their nets and the cells that drive only clock nets are dont_touch for the
# repair.
set clock_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
foreach clock [all_clocks] {
    lappend clock_nets {*}[sta::find_clk_nets $clock]
}
set clock_nets [lsort -unique $clock_nets]
foreach net $clock_nets {
    $net setDoNotTouch 1
}

# clock gates and muxes stay free, since a dont_touch cell takes no buffer on its enable or select
# input (RSZ-3006), and the check after the repair shows that none of them changed
set clock_cells {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set data_inputs 0
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [lsearch -exact $clock_nets [$pin getNet]] < 0} {
                incr data_inputs
            }
        }
        if {$data_inputs == 0} {
            $inst setDoNotTouch 1
        }
        lappend clock_cells $inst
    }
}
set clock_cells [lsort -unique $clock_cells]
puts "[llength $clock_nets] clock nets set dont_touch, [llength $clock_cells] cells drive them"

# registers keep their size
# a resized register changes the pins of its clock net, which would then be routed again. Every size of
# each sequential type that a clock net clocks is dont_use here. Other loads of clock nets keep their
# cell by dont_touch, so that inverters and buffers stay free for the repair elsewhere.
set drivers [dict create]
foreach inst $clock_cells {
    dict set drivers $inst 1
}
set load_types {}
set held_loads 0
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [dict exists $drivers $inst] || [$master isBlock]} continue
        if {[$master isSequential]} {
            lappend load_types [regsub {_[0-9]+$} [$master getName] {_*}]
        } elseif {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr held_loads
            if {$held_loads <= 20} {
                puts "  held load [$inst getName] [$master getName] on [$net getName]"
            }
        }
    }
}
set load_types [lsort -unique $load_types]
set_dont_use $load_types
puts "register types kept at their size: $load_types"
puts "$held_loads other loads of clock nets set dont_touch"

# electrical and timing repair at each corner
# the repair keeps to resizing wherever it can. A net that it adds or changes has no extracted parasitics
# and is timed through wire load models (EST-0027), so the long-wire buffers of repair_design here reached
# 3 to 4.7 ns of slew once routed (run r12), and placement estimates beside the extracted parasitics stop
# the repair with EST-0104. Each driver of a net over the slew limit takes the largest size of its type up
# to the stated one.
upsize_slew_drivers $eco_driver_sizes

# setup by sizing and pin swaps only, since buffers that it added here were timed on wire load models and
# ended at -1.741 ns once routed (run r12). Hold buffers are short nets beside their loads.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal

# the setup repair sizes loads up, which put small drivers over the slew limit again (an xor2_1 at 1.10 ns,
# run r22), and each larger driver loads the gate before it
for {set pass 0} {$pass < $eco_slew_passes && [upsize_slew_drivers $eco_driver_sizes] > 0} {incr pass} {}

# buffers after gates that have no larger size
# Registers keep their size here, and a nor3_4 or a nand2_8 into a few gates and diodes still gave 0.7 to
# 1.0 ns (run r22). Such a driver gets a buffer beside its output, which takes its loads, unless its
# paths are within the setup margin. A buffer or inverter at its largest size drives a long wire, which a
# buffer at its output would not shorten.
source flow/scripts/antenna_split.tcl
set buffer_master [[ord::get_db] findMaster $eco_slew_buffer]
set slew_buffers 0
set slew_drivers {}
foreach {match name} [slew_violators] {
    set iterm [find_pin $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] in $slew_drivers || [[$driver getInst] isDoNotTouch]} continue
    if {[regexp {__(clk)?(buf|inv)_} [[[$driver getInst] getMaster] getName]] || [[[$driver getInst] getMaster] isBlock]} continue
    lappend slew_drivers [$driver getInst]
    if {[worst_slack_through $driver] < $eco_setup_margin} {
        puts "  [$net getName]: driver within the setup margin, left"
        continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]] \
        -buffer_cell [$buffer_master getName] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name slew_buffer_$slew_buffers -net_name slew_buffer_net_$slew_buffers
    incr slew_buffers
}
puts "$slew_buffers drivers over the slew limit buffered"
record_hold_repair 5_2_eco $output -hold_margin $eco_hold_margin
report_corners "after repair"
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
puts "pins over the slew limit after the repair: [expr {[llength [slew_violators]] / 2}]"
foreach {match name} [lrange [slew_violators] 0 39] {
    puts "  $match"
}
elapsed "repair"
set clock_cells_changed {}
foreach inst $clock_cells {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] ne [instance_state $inst]} {
        lappend clock_cells_changed $name
    }
}
puts "clock cells changed by the repair: [llength $clock_cells_changed] $clock_cells_changed"

# clock nets free again for routing
foreach net $clock_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# legalization of new and resized cells only
# tie cells stay free as well, since a diode beside a locked conb_1 broke its padding (DPL-0011) and
# only the free cells are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $instances_before $name] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
            && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "[llength $locked] unchanged cells locked for legalization"
detailed_placement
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
set handle [open ${stem}_changes.txt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    puts "$kind cells: [llength $names]"
    foreach name [lsort $names] {
        puts $handle "$kind $name"
    }
}
close $handle

# wires of nets whose pins changed or moved
# a net that the repair split keeps its name on one side, so a net is compared by its pins and their
# cells, and a net that is new has no wire to lose. A net routed again loses its non-default rule,
# since the incremental global route stopped with GRT-0183 on the trunk's double-width rule.
proc clear_changed_wires {block before} {
    set changed {}
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
        lappend changed $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    puts "[llength $changed] nets changed, $destroyed of them lose their wires for rerouting"
    return $changed
}

set changed_nets [clear_changed_wires $block $nets_before]
set clock_names [lmap net $clock_nets {$net getName}]
puts "clock nets among them: [llength [lmap name $changed_nets {expr {$name in $clock_names ? $name : [continue]}}]]"

# the unchanged cells stay locked through the end of the incremental global route, since on the r07
# database it legalized every cell again and dropped the wires of 942 clock nets that no edit touched.
# It takes the overflow at the sram edges as the route stage does, since it stopped there with GRT-0232.
global_route -end_incremental -allow_congestion
elapsed "incremental global route"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the repaired block and its guides for the routing stage
save_stage ${stem}_repaired.odb
write_guides ${stem}_repaired.guide
elapsed "written"
