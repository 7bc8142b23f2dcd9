source flow/scripts/load.tcl
load_stage $results/2_4_scan.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# srams by column
set srams {}
set column_sram(0) {}
set column_sram(1) {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
        regexp {^u_sram_s([01])_} [$inst getName] -> set
        lappend column_sram($set) $inst
    }
}
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set west_inner [tcl::mathfunc::max {*}[lmap inst $column_sram(0) {microns [[$inst getBBox] xMax]}]]
set east_inner [tcl::mathfunc::min {*}[lmap inst $column_sram(1) {microns [[$inst getBBox] xMin]}]]
set highest_top [tcl::mathfunc::max {*}[lmap inst $srams {microns [[$inst getBBox] yMax]}]]
set channel_floor [expr {$highest_top + $sram_halo}]
set rank_width [expr {$rank_offset + 4 * $rank_pitch}]

# sram neighbours
# the read-capture registers and the drivers of each column's srams stay in that column's channels,
# within reach of the pins. A cell that serves both columns stays free.
proc sram_neighbours {srams} {
    set found {}
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock]} continue
                dict set found [$inst getName] $inst
            }
        }
    }
    return $found
}
set neighbours(0) [sram_neighbours $column_sram(0)]
set neighbours(1) [sram_neighbours $column_sram(1)]
foreach name [dict keys $neighbours(0)] {
    if {[dict exists $neighbours(1) $name]} {
        dict unset neighbours(0) $name
        dict unset neighbours(1) $name
    }
}

# units by name
# a cell belongs to a unit when its name starts with the unit's instance path or generate block
proc unit_cells {units} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach unit $units {
            if {[string first $unit $name] == 0 && [string index $name [string length $unit]] in {/ . \[}} {
                lappend found $inst
                break
            }
        }
    }
    if {![llength $found]} {
        error "no cell found under $units"
    }
    return $found
}
proc group_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}
proc without {insts excluded} {
    set kept {}
    foreach inst $insts {
        if {![dict exists $excluded [$inst getName]]} {
            lappend kept $inst
        }
    }
    return $kept
}
set taken [dict merge $neighbours(0) $neighbours(1)]
set members(west) [without [unit_cells $west_units] $taken]
set members(middle) [without [unit_cells $middle_units] $taken]
set members(east) [without [unit_cells $east_units] $taken]
set members(descriptor) [without [unit_cells $descriptor_units] $taken]
set members(apb) [without [unit_cells $apb_units] $taken]

# pass-through ranks by their connections
# rank 1 takes the forward-link input pins and rank 2 drives the output pins. Synthesis names rank 2
# after the output port, so the ranks are told apart by what they connect to.
set members(rank1) {}
set members(rank2) {}
proc on_port {inst terminal} {
    set net [[$inst findITerm $terminal] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
foreach inst [unit_cells u_fwd_passthrough] {
    if {![[$inst getMaster] isSequential]} continue
    if {[on_port $inst D]} {
        lappend members(rank1) $inst
    } elseif {[on_port $inst Q]} {
        lappend members(rank2) $inst
    }
}
set members(column0) [dict values $neighbours(0)]
set members(column1) [dict values $neighbours(1)]

# fence geometry
# the columns are fixed by the floorplan. Across the center band, the descriptor and apb fences sit
# under their pins at the north, and the west, middle and east fences share the band below in
# proportion to their area. The placer does not converge while cells of no fence are drawn into the
# fences, so the gaps between the fences form one more fence for the logic of no unit.
proc fence {name boxes insts} {
    if {![llength $insts]} {
        error "fence $name has no cells"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]

    # boxes on whole sites and rows
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
        set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
        set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
        set y1 [expr {[$core yMin] + ($y1 - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "fence %-10s %6d cells %9.0f um2" $name [llength $insts] [group_area $insts]]
}

set column_boxes(0) [list [list $core_x0 $core_y0 $west_inner $channel_floor] \
    [list [expr {$core_x0 + $rank_width}] $channel_floor $west_inner $core_y1]]
set column_boxes(1) [list [list $east_inner $core_y0 $core_x1 $channel_floor] \
    [list $east_inner $channel_floor [expr {$core_x1 - $rank_width}] $core_y1]]
fence column0 $column_boxes(0) $members(column0)
fence column1 $column_boxes(1) $members(column1)

set band_x0 [expr {$west_inner + $sram_halo}]
set band_x1 [expr {$east_inner - $sram_halo}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set north_height [expr {max([group_area $members(descriptor)], [group_area $members(apb)]) / ($fence_fill * $north_fence_width)}]
set north_floor [expr {$core_y1 - max($north_height, $fence_min_width)}]
set descriptor_x0 [expr {$middle - $fence_gap - $north_fence_width}]
set descriptor_x1 [expr {$middle - $fence_gap}]
set apb_x0 [expr {$middle + $fence_gap}]
set apb_x1 [expr {$middle + $fence_gap + $north_fence_width}]
fence descriptor [list [list $descriptor_x0 $north_floor $descriptor_x1 $core_y1]] $members(descriptor)
fence apb [list [list $apb_x0 $north_floor $apb_x1 $core_y1]] $members(apb)
set gaps [list [list $band_x0 $north_floor $descriptor_x0 $core_y1] [list $descriptor_x1 $north_floor $apb_x0 $core_y1] \
    [list $apb_x1 $north_floor $band_x1 $core_y1]]

set fenced_area [expr {[group_area $members(west)] + [group_area $members(middle)] + [group_area $members(east)]}]
set span [expr {$band_x1 - $band_x0 - 4.0 * $fence_gap}]
set x $band_x0
foreach side {west middle east} {
    lappend gaps [list $x $core_y0 [expr {$x + $fence_gap}] $north_floor]
    set x [expr {$x + $fence_gap}]
    set width [expr {$fence_min_width + ($span - 3 * $fence_min_width) * [group_area $members($side)] / $fenced_area}]
    fence $side [list [list $x $core_y0 [expr {$x + $width}] $north_floor]] $members($side)
    set x [expr {$x + $width}]
}
lappend gaps [list $x $core_y0 $band_x1 $north_floor]

set unfenced {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock] && [lsearch -exact $members(rank1) $inst] < 0 \
        && [lsearch -exact $members(rank2) $inst] < 0} {
        lappend unfenced $inst
    }
}
fence gaps $gaps $unfenced

# pass-through ranks
# the placer cannot hold two fences that pull on each other across the die, so each rank 1 flop is
# placed beside its fwd_in pin and each rank 2 flop beside its fwd_out pin, and both are held there
# while the rest is placed
proc pin_y {inst terminal} {
    set bterm [lindex [[[$inst findITerm $terminal] getNet] getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slot 0
foreach rank {1 2} terminal {D Q} {
    foreach inst $members(rank$rank) {
        set width [[$inst getMaster] getWidth]
        set y [expr {[$core yMin] + ([pin_y $inst $terminal] - [$core yMin]) / $row_height * $row_height}]
        set y [expr {min($y, [$core yMax] - $row_height)}]
        set offset [expr {round(($rank_offset + ($slot % 4) * $rank_pitch) * $dbu)}]
        set x [expr {$rank == 1 ? [$core xMin] + $offset : [$core xMax] - $offset - $width}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr slot
    }
}

# global placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density $place_density -skip_io
foreach inst [concat $members(rank1) $members(rank2)] {
    $inst setPlacementStatus PLACED
}

# read-capture registers
# the column fence lets a register that takes sram read data drift along the whole column, where its
# dout net grew to 110 fF against the pin's 27.6 fF limit. Each one is set in the channel across from its
# own dout pin instead, in one of two rows so that neighbours on a 12.5 um pin pitch do not collide.
# They are left unfixed, since repair upsizes some of them in place and legalization must then move them
# aside, and the floorplan check holds them within reach of their pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set read_count 0
foreach sram $srams {
    set sram_box [$sram getBBox]
    set bit 0
    foreach iterm [$sram getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set top_edge [expr {[$pin_box yMax] >= [$sram_box yMax]}]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $sram} continue
            if {![[$inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
                error "[[$iterm getNet] getName] from [$sram getName] loads [$inst getName]/[[$load getMTerm] getName], not a register input"
            }
            set offset [expr {round(($sram_halo + $read_register_gap) * $dbu) + ($bit % 2) * $row_height}]
            if {$top_edge} {
                set y [expr {[$sram_box yMax] + $offset}]
                set y [expr {[$core yMin] + ($y - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
            } else {
                set y [expr {[$sram_box yMin] - $offset - $row_height}]
                set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
            }
            set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
            set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr read_count
        }
        incr bit
    }
}
puts "$read_count read-capture registers set beside their dout pins"

# fences to blockages
# the legalizer's fence handling crashes with cell padding and leaves cells unplaced in narrow
# fences, so the fences are dissolved once the cells stand in them. Soft blockages then keep the
# channels around the srams for the cells placed there.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
foreach box [concat $column_boxes(0) $column_boxes(1)] {
    create_blockage -soft -region $box
}

# unconstrained endpoints
# an endpoint with an arrival but no required time stops the stage, and a constant pin has no arrival
set unconstrained {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 1e20} continue
    if {[get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} continue
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} continue
    lappend unconstrained [get_full_name $pin]
}
if {[llength $unconstrained]} {
    error "[llength $unconstrained] endpoints are unconstrained, such as [lrange $unconstrained 0 9]"
}

save_stage $results/3_1_global_place.odb
