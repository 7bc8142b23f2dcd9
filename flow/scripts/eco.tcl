source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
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

# net names
# the trunk names some nets after cells, and a spef node of such a net reads as a pin of that cell
# (STA-1652), so those nets lost their parasitics. They take the suffix that the finish stage gives
# them, here and in the extraction beside the routed database.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "$renamed nets renamed apart from cells"

# parasitics of each corner, as extracted beside the routed database
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner [file rootname $input].$corner.spef
    }
} else {
    puts "$input has no signal wires, so its parasitics are estimated from placement"
    estimate_parasitics -placement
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

# clock network
# the trees stay as routed. Their nets and buffers are dont_touch for the repair, and their wires are
# held as special wires while the router works, since in run r07 it ripped up trunk nets that no edit
# had touched and left 135 of them open.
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
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [lsearch -exact $clock_nets [$input getNet]] < 0} {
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

# loads of clock nets keep their size
# a resized load changes the pins of its clock net, which then loses its wire to the incremental global
# route (13 nets on the r07 database). Every size of each cell type that a clock net feeds is dont_use
# here, which takes the inverters and clock buffers out of the repair as well as the registers.
set drivers [dict create]
foreach inst $clock_cells {
    dict set drivers $inst 1
}
set load_types {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $drivers $inst] && ![[$inst getMaster] isBlock]} {
            lappend load_types [regsub {_[0-9]+$} [[$inst getMaster] getName] {_*}]
        }
    }
}
set load_types [lsort -unique $load_types]
set_dont_use $load_types
puts "cell types kept at their size: $load_types"

# shapes of a routed wire, each a layer and a box or a via and its origin
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

set clock_wires [dict create]
foreach net $clock_nets {
    dict set clock_wires [$net getName] [wire_shapes $net]
}

# electrical and timing repair at each corner
# slew and capacitance first, since the routed wires of long buffer chains broke the 0.5 ns limit
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_corners "after repair"
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
elapsed "repair"
set clock_cells_changed [lmap inst $clock_cells {expr {[dict get $instances_before [$inst getName]] eq [instance_state $inst] ? [continue] : [$inst getName]}}]
puts "clock cells changed by the repair: [llength $clock_cells_changed] $clock_cells_changed"

# clock nets free again for antenna repair
foreach net $clock_nets {
    $net setDoNotTouch 0
}
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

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

# clock wires over changed cells
# a held clock wire is fixed for the router, and where its met1 or lower vias lie over a new, resized
# or moved cell, that cell's pins could not be reached (143 met1 shorts and spacing violations left
# after ten iterations on the r07 database). Such a clock net loses its wire and is routed again on
# the guides that it has kept from the route stage.
set bin 10000
set margin 300
set changed_boxes [dict create]
foreach name [concat $added $resized $moved] {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            dict lappend changed_boxes $i,$j [list $x0 $y0 $x1 $y1]
        }
    }
}

proc over_changed_cell {x0 y0 x1 y1} {
    global bin changed_boxes
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $changed_boxes $i,$j]} continue
            foreach box [dict get $changed_boxes $i,$j] {
                lassign $box box_x0 box_y0 box_x1 box_y1
                if {$x1 > $box_x0 && $x0 < $box_x1 && $y1 > $box_y0 && $y0 < $box_y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set freed {}
foreach net $clock_nets {
    foreach shape [dict get $clock_wires [$net getName]] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> via x y
            if {[[$via getBottomLayer] getName] ni {li1 met1}} continue
            set box [list $x $y $x $y]
        } else {
            lassign $shape layer x0 y0 x1 y1
            if {[$layer getName] ne "met1"} continue
            set box [list $x0 $y0 $x1 $y1]
        }
        if {[over_changed_cell {*}$box]} {
            lappend freed [$net getName]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            break
        }
    }
}
puts "[llength $freed] clock nets lose their wires over changed cells"

# wires of nets whose pins changed or moved
# a net that the repair split keeps its name on one side, so a net is compared by its pins and their
# cells, and a net that is new has no wire to lose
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
    }
    puts "[llength $changed] nets changed, $destroyed of them lose their wires for rerouting"
    return $changed
}

# the unchanged cells stay locked through the end of the incremental global route, since on the r07
# database it legalized every cell again and dropped the wires of 942 clock nets that no edit touched.
# It takes the overflow at the sram edges as the route stage does, since it stopped there with GRT-0232.
set rerouted [concat $freed [clear_changed_wires $block $nets_before]]
set clock_names [lmap net $clock_nets {$net getName}]
puts "clock nets among them: [llength [lmap name $rerouted {expr {$name in $clock_names ? $name : [continue]}}]]"
global_route -end_incremental -allow_congestion
elapsed "incremental global route"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# clock wires held
# a clock net whose pins changed has lost its wire and is routed again with the rest. Every other clock
# net is made special for the router, its wire detached and its shapes copied as special wires, and is
# restored after. Its global-route guides are dropped, since the router stopped with DRT-0218 on the
# guides of the held nets, which it found joined to none of their pins.
proc hold_clock_wires {nets} {
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $net] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape -> via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        $wire detach
        $net setSpecial
        $net clearGuides
        lappend held [list $net $wire]
    }
    puts "[llength $held] clock nets held as special wires"
    return $held
}

proc release_clock_wires {held} {
    foreach pair $held {
        lassign $pair net wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}

# routing of the changed nets
proc route_changed_nets {} {
    global clock_nets route_arguments
    set held [hold_clock_wires $clock_nets]
    detailed_route {*}$route_arguments
    release_clock_wires $held
}

# antenna repair
# diodes go in beside the failing gates, and the nets that gain one are routed again. Every placed
# cell is locked meanwhile, so that only the diodes move. Clock nets that pass are held, and a clock
# net that fails is left free to take its diodes and be routed again.
proc repair_antenna_round {} {
    global block antenna_diode antenna_ratio_margin rerouted clock_nets stem
    check_antennas -report_file ${stem}_antenna.rpt
    set handle [open ${stem}_antenna.rpt]
    set failing [dict create]
    foreach {match name} [regexp -all -inline -line {^Net: (\S+)} [read $handle]] {
        dict set failing $name 1
    }
    close $handle
    set passing [lmap net $clock_nets {expr {[dict exists $failing [$net getName]] ? [continue] : $net}}]
    puts "[expr {[llength $clock_nets] - [llength $passing]}] clock nets fail an antenna rule and are routed again"
    set held [hold_clock_wires $passing]
    set nets_before_round [block_state $block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    lappend rerouted {*}[clear_changed_wires $block $nets_before_round]
    global_route -end_incremental -allow_congestion
    release_clock_wires $held
}

# routing and antennas
# repair waits until every net has its wires again, since with nets unrouted repair_antennas judged
# all nets on the global routes and put in 4,015 diodes
set_thread_count $route_threads
set route_arguments [list -output_drc ${stem}_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations]
route_changed_nets
elapsed "detailed routing"
save_stage ${stem}_routed.odb
set antenna_nets [check_antennas]
for {set round 0} {$round < $eco_antenna_rounds && $antenna_nets > 0} {incr round} {
    repair_antenna_round
    route_changed_nets
    set antenna_nets [check_antennas]
    elapsed "antenna round $round"
}
puts "antenna violations after $round rounds of repair: $antenna_nets nets"

# fillers, supplies and metal fill
filler_placement $fill_cells
global_connect
check_placement
if {[llength $metal_fill]} {
    density_fill -rules $metal_fill_rules
}

# checks on the routed result
# the stage fails on a routing violation, an antenna violation, a clock wire that the router changed,
# a net of two or more pins without a wire, or a net that its extracted parasitics show open
set failures {}
set handle [open ${stem}_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "routing violations: $violations"
if {$violations > 0} {
    lappend failures "$violations routing violations in ${stem}_drc.rpt"
}
set clock_rerouted {}
set clock_changed {}
foreach net $clock_nets {
    set name [$net getName]
    if {$name in $rerouted} {
        lappend clock_rerouted $name
    } elseif {[dict get $clock_wires $name] ne [wire_shapes $net]} {
        lappend clock_changed $name
    }
}
puts "clock nets routed again for their changed pins: [llength $clock_rerouted]"
foreach name $clock_rerouted {
    puts "  $name"
}
puts "other clock nets whose wires changed: [llength $clock_changed]"
foreach name [lrange $clock_changed 0 9] {
    puts "  $name"
}
if {[llength $clock_changed]} {
    lappend failures "[llength $clock_changed] clock nets changed by the router"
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
if {$antenna_nets > 0} {
    lappend failures "$antenna_nets nets break an antenna rule"
}
save_stage $output
elapsed "saved"

# parasitics of the result and the connectivity of every net
# extraction drops the router's patches from the database in memory, so it follows the save. A net
# whose extracted network misses one of its pins is open.
foreach {corner rules} {slow max typical nom fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $stem.$corner.spef
}
foreach corner {slow typical fast} {
    read_spef -corner $corner $stem.$corner.spef
}
report_corners "eco end, extracted"
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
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
