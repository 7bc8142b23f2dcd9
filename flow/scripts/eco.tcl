source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
source flow/scripts/hold_record.tcl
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

# constant nets
# a tie cell drove 32 sram drivers over the whole die (1.29 ns of slew at their inputs, run r11), and
# inverters behind tied bank enables ran 730 um at 1.85 ns. Buffers and inverters fed by a tie become tie
# cells themselves, and every tie output then gets a tie cell of its own beside each load.
proc tie_value {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $::tie_cell]} {
        return ""
    }
    return [expr {[[$driver getMTerm] getName] eq "HI"}]
}

set db [ord::get_db]
set tie_master [$db findMaster $tie_cell]
set folded 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sky130_fd_sc_hd__(?:clk)?(buf|inv)_[0-9]+$} [$master getName] -> kind]} continue
        set cell_input [$inst findITerm A]
        set cell_output [$inst findITerm Y]
        if {$cell_output eq "NULL"} {
            set cell_output [$inst findITerm X]
        }
        if {$cell_input eq "NULL" || $cell_output eq "NULL" || [$cell_input getNet] eq "NULL" || [$cell_output getNet] eq "NULL"} continue
        if {[llength [[$cell_output getNet] getBTerms]]} continue
        set value [tie_value [$cell_input getNet]]
        if {$value eq ""} continue
        if {$kind eq "inv"} {
            set value [expr {!$value}]
        }
        set net [$cell_output getNet]
        set location [$inst getLocation]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        $tie setLocation {*}$location
        $tie setPlacementStatus PLACED
        [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
        incr folded
        set changed 1
    }
}
puts "$folded buffers and inverters behind tie cells replaced by tie cells"

# tie cells left without a load go, and the rest are spread to their loads
set unloaded 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr unloaded
    }
}
puts "$unloaded tie cells without a load removed"
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI

# scan_clk port buffer
# buffer_ports leaves clock inputs alone, so the test clock reached the four clock muxes straight from
# its pin. The buffer stands inside the core edge below the pin.
set port [$block findBTerm scan_clk]
set pin_box [$port getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set buffer_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set buffer_y [expr {min([$pin_box yMin], [$core yMax]) / double($dbu) - 10.0}]
insert_buffer -net scan_clk -buffer_cell $clock_port_buffer -location [list $buffer_x $buffer_y] \
    -buffer_name scan_clk_port_buffer -net_name scan_clk_buffered
puts "scan_clk buffered by $clock_port_buffer at $buffer_x $buffer_y um"

# far clock leaves
# a leaf net (one that clocks registers and no other clock cell) whose registers stand far from its
# buffer broke the 150 ps clock slew at tt, up to 724 ps in run r11. Pass-through registers of both rank
# corners shared leaves, and lane read-capture registers spread along a column. Every failing leaf net had
# a register at least 535 um from its driver. Each group of registers beyond the reach gets a buffer of
# its own, beside the register nearest the group's centre.
proc manhattan {x0 y0 x1 y1} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set leaf_reach [expr {$eco_leaf_reach * $dbu}]
set group_reach [expr {$cts_cluster_diameter * $dbu}]
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                set leaf 0
            }
        }
        if {[$master isBlock]} {
            set leaf 0
        }
        if {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend loads $iterm
        }
    }
    if {$leaf && [llength $loads]} {
        lappend leaf_nets [list $net $driver $loads]
    }
}

set leaf_buffers 0
set split_nets 0
foreach leaf $leaf_nets {
    lassign $leaf net driver loads
    lassign [$driver getAvgXY] -> driver_x driver_y
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] -> x y
        if {[manhattan $x $y $driver_x $driver_y] > $leaf_reach} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} continue
    incr split_nets
    while {[llength $far]} {
        set seed_load [lindex $far 0]
        set seed_distance -1
        foreach load $far {
            lassign $load iterm x y
            set distance [manhattan $x $y $driver_x $driver_y]
            if {$distance > $seed_distance} {
                set seed_distance $distance
                set seed_load $load
            }
        }
        lassign $seed_load -> seed_x seed_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load iterm x y
            if {[manhattan $x $y $seed_x $seed_y] <= $group_reach} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set nearest [lindex $group 0]
        foreach load $group {
            if {[manhattan {*}[lrange $load 1 2] $centre_x $centre_y] < [manhattan {*}[lrange $nearest 1 2] $centre_x $centre_y]} {
                set nearest $load
            }
        }
        set name clock_leaf_$leaf_buffers
        set buffer [odb::dbInst_create $block [$db findMaster $eco_leaf_buffer] $name]
        $buffer setLocation {*}[[[lindex $nearest 0] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr leaf_buffers
    }
}
puts "$leaf_buffers leaf buffers on $split_nets of [llength $leaf_nets] leaf nets"

# sram feed
# one buffer beside the clock mux fed the ten sram branch buffers, up to 1.8 mm away, and their inputs saw
# 1.5 ns of slew at ss (run r11). Each group of branch buffers within the sram pin reach gets a feed
# buffer of its own beside the first, so that each long run has a driver to itself.
set feed [$block findInst clock_sram_feed]
set feed_net [[$feed findITerm X] getNet]
set sram_reach [expr {$sram_pin_reach * $dbu}]
set feed_groups {}
foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] -> x y
    set joined 0
    for {set i 0} {$i < [llength $feed_groups]} {incr i} {
        lassign [lindex $feed_groups $i 0] first_x first_y
        if {[manhattan $x $y $first_x $first_y] <= $sram_reach} {
            lset feed_groups $i end+1 [list $x $y $iterm]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend feed_groups [list [list $x $y $iterm]]
    }
}
foreach group [lrange $feed_groups 1 end] {
    set index [lsearch -exact $feed_groups $group]
    set copy [odb::dbInst_create $block [$feed getMaster] clock_sram_feed_$index]
    $copy setLocation {*}[$feed getLocation]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_sram_feed_${index}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$feed findITerm A] getNet]
    [$copy findITerm X] connect $net
    foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
    }
}
puts "sram feed split into [llength $feed_groups] runs"

# clk_apb root delay
# in shift every tree runs from scan_clk, and the clk_apb registers, on the shortest tree, were 1.384 ns
# early against the mean of the port registers at ss (limit 1.2 ns, run r11). The clk_apb root is
# delayed until its latest register is within the tolerance of clk_core's median register at the slow
# corner. scan_mode is held low while it is measured, so that no pin takes its arrival from scan_clk.
proc register_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} {
            lappend times [sta::time_sta_ui [$path arrival]]
        }
    }
    return [lsort -real $times]
}

set apb_mux [$block findInst u_clk_apb_mux/u_cell]
set apb_root [[$apb_mux findITerm X] getNet]
set_case_analysis 0 [get_ports scan_mode]
for {set round 0} {$round < $eco_apb_delay_limit} {incr round} {
    report_wns -max
    set core_times [register_arrivals clk_core]
    set median [lindex $core_times [expr {[llength $core_times] / 2}]]
    set latest [lindex [register_arrivals clk_apb] end]
    puts [format "clk_apb latest register %.3f ns, clk_core median %.3f ns at ss" $latest $median]
    if {$latest >= $median - $eco_apb_match_tolerance} break
    lassign [$apb_mux getLocation] x y
    insert_buffer -net [$apb_root getName] -buffer_cell $eco_apb_delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_apb_delay -net_name clock_apb_delay
}
unset_case_analysis [get_ports scan_mode]
puts "$round delay cells at the clk_apb root"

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
# to the stated one, among them the drivers that repair_design passed over on the global routes.
proc slew_violators {} {
    tee -quiet -variable report {report_check_types -max_slew -violators}
    return [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report]
}

set db [ord::get_db]
set upsized {}
foreach {match name} [slew_violators] {
    set split [string last / $name]
    if {$split < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {![$iterm isOutputSignal]} {
        set driver NULL
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} continue
        set inst $driver
    }
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master isSequential] || $inst in $upsized} {
        puts "  $name: driver [$inst getName] [$master getName] left, dont_touch [$inst isDoNotTouch]"
        continue
    }
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} continue
    foreach larger [lsort -integer -decreasing $eco_driver_sizes] {
        if {$larger <= $size} break
        set target [$db findMaster ${family}_$larger]
        if {$target ne "NULL"} {
            $inst swapMaster $target
            lappend upsized $inst
            break
        }
    }
}
puts "[llength $upsized] drivers of nets over the slew limit upsized"

repair_timing -setup -setup_margin $eco_setup_margin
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
