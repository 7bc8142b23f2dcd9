# routing session
# detailed routing runs in a session of its own on a def of the block (see route_changed_nets)
if {[info exists ::env(ECO_ROUTE_DEF)]} {
    source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
    source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
    foreach lef $layout_lefs {
        read_lef $lef
    }
    read_def $::env(ECO_ROUTE_DEF)
    read_guides $::env(ECO_ROUTE_GUIDES)
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_thread_count $route_threads
    detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -droute_end_iter $eco_route_iterations
    write_db $::env(ECO_ROUTE_RESULT)
    exit
}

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

# antennas of the routed block
# the diodes go in ahead of the timing repair, so that the nets that gain one are routed with the rest
# and the repair sees their load. Every placed cell is locked meanwhile, so that only the diodes move.
# In incremental mode repair_antennas judges the global routes, which on the r07 database gave 3,539
# diodes for the 717 nets that check_antennas finds on the routed wires.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "antenna violations on the routed block: [check_antennas] nets"
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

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

# shapes of a routed wire, each a layer and a box or a via and its origin, by name
# the path iterator leaves out the router's patches, so they are read from the wire's own data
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
                lappend shapes [list via [$via getName] [$point getX] [$point getY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set id [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x0 y0 x1 y1
            lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $shapes
}

set clock_wires [dict create]
foreach net $clock_nets {
    dict set clock_wires [$net getName] [lsort [wire_shapes $net]]
}

# electrical and timing repair at each corner
# slew and capacitance first, since the routed wires of long buffer chains broke the 0.5 ns limit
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
# tie cells stay free as well, since a diode that repair_antennas put beside a locked conb_1 broke its
# padding (DPL-0011) and only the free cells are legalized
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

set changed_nets [clear_changed_wires $block $nets_before]

# clock wires over changed cells and pins
# a held clock wire is fixed for the router, and where its met1 or lower vias lie over a new, resized
# or moved cell, that cell's pins could not be reached (143 met1 shorts and spacing violations left
# after ten iterations on the r07 database). The same held at the pins of unchanged cells on changed
# nets, whose new routes met a held clock wire within spacing (78 met1 spacing violations). Such a
# clock net loses its wire and is routed again on the guides that it has kept from the route stage
# (318 of 1,056 clock nets on the r07 copy, with the diodes).
set bin 10000
set changed_boxes [dict create]

proc mark_changed {box margin} {
    global bin changed_boxes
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

foreach name [concat $added $resized $moved] {
    mark_changed [[$block findInst $name] getBBox] $eco_cell_margin
}
set clock_names [lmap net $clock_nets {$net getName}]
foreach name $changed_nets {
    if {$name in $clock_names} continue
    foreach iterm [[$block findNet $name] getITerms] {
        mark_changed [$iterm getBBox] $eco_pin_margin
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

set tech [$block getTech]
set freed {}
foreach net $clock_nets {
    foreach shape [dict get $clock_wires [$net getName]] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> via x y
            set via [$tech findVia $via]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {li1 met1}} continue
            set box [list $x $y $x $y]
        } else {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne "met1"} continue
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
puts "[llength $freed] clock nets lose their wires over changed cells and pins"

# the unchanged cells stay locked through the end of the incremental global route, since on the r07
# database it legalized every cell again and dropped the wires of 942 clock nets that no edit touched.
# It takes the overflow at the sram edges as the route stage does, since it stopped there with GRT-0232.
set rerouted [lsort -unique [concat $freed $changed_nets]]
puts "clock nets among them: [llength [lmap name $rerouted {expr {$name in $clock_names ? $name : [continue]}}]]"
global_route -end_incremental -allow_congestion
elapsed "incremental global route"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# clock wires held
# a clock net that is routed again has lost its wire. Every other clock net is made special for the
# router, its wire detached and its shapes copied as special wires, and is restored after.
proc hold_clock_wires {nets} {
    global block
    set tech [$block getTech]
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $net] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape -> name x y
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    set via [$block findVia $name]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape layer x0 y0 x1 y1
                odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
            }
        }
        $wire detach
        $net setSpecial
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

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list via [$via getName] {*}[$box getViaXY]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# wire copy from the routing session
proc target_via {via} {
    global block
    set target [$block findVia [$via getName]]
    if {$target ne "NULL"} {
        return $target
    }
    set tech [$block getTech]
    set target [odb::dbVia_create $block [$via getName]]
    if {[$via hasParams]} {
        set params [$via getViaParams]
        set copy [odb::dbViaParams]
        foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure
                XBottomEnclosure YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin
                XTopOffset YTopOffset XBottomOffset YBottomOffset} {
            $copy set$field [$params get$field]
        }
        $copy setTopLayer [$tech findLayer [[$params getTopLayer] getName]]
        $copy setCutLayer [$tech findLayer [[$params getCutLayer] getName]]
        $copy setBottomLayer [$tech findLayer [[$params getBottomLayer] getName]]
        $target setViaParams $copy
    } else {
        foreach box [$via getBoxes] {
            odb::dbBox_create $target [$tech findLayer [[$box getTechLayer] getName]] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $target
}

proc target_rule {rule} {
    global block
    set tech [$block getTech]
    set name [[$rule getNonDefaultRule] getName]
    set ndr [$block findNonDefaultRule $name]
    if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $name]
    }
    return [$ndr getLayerRule [$tech findLayer [[$rule getLayer] getName]]]
}

proc copy_wire {source net} {
    global block
    set tech [$block getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$source eq "NULL"} {
        return
    }
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $source
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION {
                set type [$decoder getWireType]
                set start [expr {$opcode == $odb::dbWireDecoder_PATH
                    ? [$tech findLayer [[$decoder getLayer] getName]]
                    : [dict get $junctions [$decoder getJunctionValue]]}]
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    $encoder newPath $start $type [target_rule [$decoder getRule]]
                } else {
                    $encoder newPath $start $type
                }
            } $odb::dbWireDecoder_POINT {
                dict set junctions $id [$encoder addPoint {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                dict set junctions $id [$encoder addPoint {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                dict set junctions $id [$encoder addVia [target_via [$decoder getVia]]]
            } $odb::dbWireDecoder_TECH_VIA {
                dict set junctions $id [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            } $odb::dbWireDecoder_RECT {
                $encoder addRect {*}[lmap offset {0 1 2 3} {$source getData [expr {$id + $offset}]}]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            } default {
                error "wire of [$net getName] has opcode $opcode, which the copy does not handle"
            }
    }
    $encoder end
}

# routing of the changed nets
# the router runs in a session of its own on a def of the block, in which every held clock net is
# special with its shapes as special wires. Run in this session on the r07 copy, it crashed (signal 11)
# while writing its pin access points back to the database, and from the def it did not. Each net whose
# wires differ afterwards is copied back. A held clock net that the router still finds in a violation
# is released and routed again in the next pass, since its wire blocks a pin of a changed net.
set held_changed {}

proc route_changed_nets {} {
    global block clock_nets rerouted stem route_threads eco_route_passes held_changed
    for {set pass 0} {$pass < $eco_route_passes} {incr pass} {
        set held [hold_clock_wires [lmap net $clock_nets {expr {[$net getName] in $rerouted ? [continue] : $net}}]]
        set held_shapes [dict create]
        foreach pair $held {
            set net [lindex $pair 0]
            dict set held_shapes [$net getName] [lsort [special_shapes $net]]
        }
        write_def ${stem}_route.def
        release_clock_wires $held

        # guides of every net that is not held
        write_guides ${stem}_route_all.guide
        set input [open ${stem}_route_all.guide]
        set output [open ${stem}_route.guide w]
        set keep 1
        set dropped 0
        set opened 0
        while {[gets $input line] >= 0} {
            if {!$opened && $line ne "("} {
                set keep [expr {![dict exists $held_shapes $line]}]
                if {!$keep} {
                    incr dropped
                }
            } elseif {$line eq "("} {
                set opened 1
            } elseif {$line eq ")"} {
                set opened 0
            }
            if {$keep} {
                puts $output $line
            }
        }
        close $input
        close $output
        file delete ${stem}_route_all.guide
        puts "guides of $dropped held nets left out"

        set ::env(ECO_ROUTE_DEF) ${stem}_route.def
        set ::env(ECO_ROUTE_GUIDES) ${stem}_route.guide
        set ::env(ECO_ROUTE_DRC) ${stem}_drc.rpt
        set ::env(ECO_ROUTE_RESULT) ${stem}_route.odb
        exec openroad -no_init -exit -threads $route_threads flow/scripts/eco.tcl >@ stdout 2>@ stderr
        unset ::env(ECO_ROUTE_DEF)

        # wires copied back
        set result [odb::dbDatabase_create]
        odb::read_db $result ${stem}_route.odb
        set copied 0
        foreach source [[[$result getChip] getBlock] getNets] {
            set net [$block findNet [$source getName]]
            if {$net eq "NULL"} {
                error "net [$source getName] of the routing session is not in the block"
            }
            set name [$net getName]
            if {[dict exists $held_shapes $name]} {
                if {[lsort [special_shapes $source]] ne [dict get $held_shapes $name]} {
                    lappend held_changed $name
                }
                continue
            }
            if {[$source isSpecial]} continue
            if {[lsort [wire_shapes $source]] eq [lsort [wire_shapes $net]]} continue
            copy_wire [$source getWire] $net
            incr copied
        }
        odb::dbDatabase_destroy $result
        puts "pass $pass: wires of $copied nets copied back"

        # held clock nets in violations
        set handle [open ${stem}_drc.rpt]
        set blocking {}
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
            if {[dict exists $held_shapes $name]} {
                lappend blocking $name
            }
        }
        close $handle
        set blocking [lsort -unique $blocking]
        puts "pass $pass: [llength $blocking] held clock nets in routing violations"
        if {![llength $blocking]} break
        foreach name $blocking {
            odb::dbWire_destroy [[$block findNet $name] getWire]
            lappend rerouted $name
        }
    }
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
    } elseif {[dict get $clock_wires $name] ne [lsort [wire_shapes $net]]} {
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
set held_changed [lsort -unique $held_changed]
puts "held clock nets whose special wires came back changed from the routing session: [llength $held_changed]"
if {[llength $held_changed]} {
    lappend failures "[llength $held_changed] held clock nets changed in the routing session"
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
