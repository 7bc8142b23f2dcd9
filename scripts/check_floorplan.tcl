set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/results/3_2_scan_stitch.odb"}]
source $settings
read_db $database
puts "check_floorplan: $database with $settings"

set failures {}
set checks 0
proc expect {condition message} {
    global failures checks
    incr checks
    if {![uplevel 1 [list expr $condition]]} {
        lappend failures $message
        puts "FAIL $message"
    }
}
proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]

# settings against the targets
expect {[near $core_utilization 0.45 0.005]} "core_utilization is $core_utilization, the target is 0.45"
expect {$sram_channel >= 80.0} "sram_channel is $sram_channel um, at least 80 are needed"
expect {[near $north_channel 120.0 10.0]} "north_channel is $north_channel um, about 120 are planned"
expect {[near $sram_edge_strip 60.0 10.0]} "sram_edge_strip is $sram_edge_strip um, about 60 are planned"
expect {$signal_layers eq {met1 met4}} "signal_layers are $signal_layers, signals route on met1 to met4"
expect {[lindex $clock_layers 1] ne "met5"} "clock_layers reach met5, which carries no signal"
expect {"met5" ni [list $pin_layer_horizontal $pin_layer_vertical]} "pins are on met5, which carries no signal"

# srams
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
expect {[llength $srams] == 8} "[llength $srams] srams found, 8 are planned"
set sram_area 0.0
foreach set {0 1} {
    set column {}
    foreach inst $srams {
        if {[regexp "^u_sram_s${set}_b(\[0-3\])" [$inst getName] -> bank]} {
            set box [$inst getBBox]
            lappend column [list [microns [$box yMax]] [$inst getOrient] [microns [$box xMin]] [microns [$box xMax]] \
                [microns [$box yMin]] [$inst getName] [$inst getPlacementStatus]]
        }
    }
    set column [lsort -real -decreasing -index 0 $column]
    expect {[llength $column] == 4} "set $set has [llength $column] srams, 4 are planned"
    set expected [expr {$set == 0 ? {R0 MX R0 MX} : {MY R180 MY R180}}]
    set previous_bottom ""
    foreach row $column orientation $expected {
        lassign $row top actual x0 x1 bottom name status
        set sram_area [expr {$sram_area + ($x1 - $x0) * ($top - $bottom)}]
        expect {$actual eq $orientation} "$name is $actual, its row of set $set wants $orientation"
        expect {$status in {FIRM LOCKED}} "$name is $status, not fixed"
        if {$set == 0} {
            expect {[near [expr {$x0 - $core_x0}] $sram_edge_strip 2.0]} "$name stands [expr {$x0 - $core_x0}] um from the west edge"
        } else {
            expect {[near [expr {$core_x1 - $x1}] $sram_edge_strip 2.0]} "$name stands [expr {$core_x1 - $x1}] um from the east edge"
        }
        set phase [expr {fmod($top - $sram_top_offset, $sram_top_grid)}]
        expect {$phase < 0.05 || $phase > $sram_top_grid - 0.05} "$name has its top edge at $top um, off the routing grid"
        expect {$x0 >= $core_x0 && $x1 <= $core_x1 && $bottom >= $core_y0 && $top <= $core_y1} "$name lies outside the core"
        if {$previous_bottom ne ""} {
            expect {$previous_bottom - $top >= 80.0} "the channel above $name is [expr {$previous_bottom - $top}] um"
        } else {
            expect {[near [expr {$core_y1 - $top}] 120.0 10.0]} "the north channel is [expr {$core_y1 - $top}] um"
        }
        set previous_bottom $bottom
    }
    expect {$previous_bottom - $core_y0 >= 80.0} "the south channel of set $set is [expr {$previous_bottom - $core_y0}] um"
    set column_x0($set) [tcl::mathfunc::min {*}[lmap row $column {lindex $row 2}]]
    set column_x1($set) [tcl::mathfunc::max {*}[lmap row $column {lindex $row 3}]]
    set column_top($set) [lindex $column 0 0]
    set column_bottom($set) [lindex $column end 4]
}

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {($cell_area + $sram_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "utilization %.3f (cells %.0f um2 and srams %.0f um2 over the core)" $utilization $cell_area $sram_area]
expect {$utilization >= 0.42 && $utilization <= 0.52} [format "utilization is %.3f, near 0.45 is planned" $utilization]

# keep-outs
foreach inst $srams {
    set box [$inst getBBox]
    set halo [expr {round($sram_halo * $dbu) - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            expect 0 "row [$row getName] enters the halo of [$inst getName]"
        }
    }
}
proc inside {x y box} {
    return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
foreach inst $srams {
    lassign [center $inst] x y
    set covered 0
    foreach box $blockages {
        incr covered [inside $x $y $box]
    }
    expect {$covered} "no soft blockage covers the channels around [$inst getName]"
}

# only the cells that drive or capture an sram pin may stand in the channels
set strangers {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lassign [center $inst] x y
    set in_channel 0
    foreach box $blockages {
        incr in_channel [inside $x $y $box]
    }
    if {!$in_channel} continue
    set serves_sram 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                set serves_sram 1
            }
        }
    }
    if {!$serves_sram} {
        lappend strangers [$inst getName]
    }
}
expect {[llength $strangers] == 0} "[llength $strangers] general cells stand in the sram channels, such as [lrange $strangers 0 4]"

# units in data-flow order
proc unit_center {units} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach unit $units {
            if {[string first $unit $name] == 0 && [string index $name [string length $unit]] in {/ . \[}} {
                lassign [center $inst] x y
                lappend xs [microns $x]
                lappend ys [microns $y]
                break
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach region {west middle east descriptor apb} {
    set unit_center($region) [unit_center [set ${region}_units]]
    expect {[llength $unit_center($region)] == 2} "no cell of the $region units was found"
}
if {[llength $unit_center(west)] && [llength $unit_center(middle)] && [llength $unit_center(east)]} {
    expect {[lindex $unit_center(west) 0] < [lindex $unit_center(middle) 0] && [lindex $unit_center(middle) 0] < [lindex $unit_center(east) 0]} \
        "the west, middle and east units stand at x [lindex $unit_center(west) 0], [lindex $unit_center(middle) 0] and [lindex $unit_center(east) 0]"
}
foreach region {descriptor apb} {
    if {[llength $unit_center($region)]} {
        expect {[lindex $unit_center($region) 1] > $core_y1 - 300.0} "the $region units stand [expr {$core_y1 - [lindex $unit_center($region) 1]}] um below the north edge"
    }
}

# pass-through ranks at the ends of the north channel
foreach inst [$block getInsts] {
    if {![string match u_fwd_passthrough/* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [center $inst] x y
    set x [microns $x]
    set y [microns $y]
    expect {$y > max($column_top(0), $column_top(1))} "pass-through flop [$inst getName] is not in the north channel"
    expect {$x < $core_x0 + 200.0 || $x > $core_x1 - 200.0} "pass-through flop [$inst getName] is not at a north corner"
}

# pins
proc pin_side {bterm} {
    global core_x0 core_y0 core_x1 core_y1
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $core_x0} { return [list west $x $y] }
    if {$x > $core_x1} { return [list east $x $y] }
    if {$y > $core_y1} { return [list north $x $y] }
    return [list south $x $y]
}
set sides {
    {^fwd_in\[} west {^smp_} west {^fwd_out\[} east {^sym_} east {^desc_} north {^apb_} north
    {^(clk_|scan_clk$|rst_)} north {^scan_(mode|en|in|out)} south
}
set high_pins [expr {max($column_top(0), $column_top(1))}]
set low_pins [expr {min($column_bottom(0), $column_bottom(1))}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set wanted $side
            break
        }
    }
    lassign [pin_side $bterm] side x y
    expect {$wanted ne "" && $side eq $wanted} "pin $name is on the $side side, $wanted is planned"
    if {[regexp {^fwd_} $name]} {
        expect {$y > $high_pins} "pin $name is not at the north end of its edge"
    } elseif {[regexp {^(smp|sym)_} $name]} {
        expect {$y < $low_pins} "pin $name is not at the south end of its edge"
    } elseif {[regexp {^(clk_|scan_clk$)} $name]} {
        expect {[near $x $middle 100.0]} "clock pin $name is [expr {$x - $middle}] um from the north center"
    } elseif {[regexp {^scan_} $name]} {
        expect {[near $x $middle 100.0]} "test pin $name is [expr {$x - $middle}] um from the south center"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            expect {[[$box getTechLayer] getName] ne "met5"} "pin $name has a shape on met5"
        }
    }
}

# scan
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__s?e?df} $master]} continue
    set scan [regexp {^sky130_fd_sc_hd__s} $master]
    if {[string match *stage1_q* [$inst getName]]} {
        expect {!$scan} "synchronizer first stage [$inst getName] is a scan flop"
    } else {
        expect {$scan} "flop [$inst getName] is not a scan flop"
        incr scan_flops $scan
    }
}
puts "scan flops $scan_flops"
expect {$scan_flops > 0} "the design has no scan flop"

# chains
# each chain is traced from its scan_in pin through scan inputs and lockup latches to its scan_out pin
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ends_at ""
    while {$net ne "NULL"} {
        if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] "scan_out\[$chain\]"] >= 0} {
            set ends_at scan_out
            break
        }
        set next {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* [$master getName]])} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            set ends_at "[llength $next] next stages after net [$net getName]"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain [$inst getName]]} {
            set ends_at "a loop at [$inst getName]"
            break
        }
        dict set on_chain [$inst getName] $chain
        if {[$inst findITerm SCD] ne "NULL"} {
            incr length
            set last [$inst getName]
        }
        set net [[$inst findITerm Q] getNet]
    }
    expect {$ends_at eq "scan_out"} "chain $chain does not reach scan_out\[$chain\]: it stops at [expr {$ends_at eq "" ? "an open net" : $ends_at}]"
    if {$length} {
        expect {![string match *stage1_q* $last]} "chain $chain ends on the synchronizer first stage $last"
    }
    lappend lengths $length
}
puts "chain lengths $lengths"
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "the chains are not balanced within one flop: $lengths"
set off_chain 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
}
expect {$off_chain == 0} "$off_chain scan flops are on no chain"

# read-capture registers within reach of their dout pins
set far {}
set read_registers 0
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $inst} continue
            incr read_registers
            lassign [center [$load getInst]] x y
            set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            if {$distance > $read_register_reach} {
                lappend far [format "%s %.0f um" [[$load getInst] getName] $distance]
            }
        }
    }
}
expect {$read_registers > 0} "no register takes sram read data"
expect {[llength $far] == 0} "[llength $far] read-capture registers stand more than $read_register_reach um from their dout pin, such as [lrange $far 0 2]"

# routing layers
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set bottom_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
expect {$top_layer ne "NULL" && [$top_layer getName] eq "met4"} "the database routes signals up to [expr {$top_layer eq "NULL" ? "no set layer" : [$top_layer getName]}]"
expect {$bottom_layer ne "NULL" && [$bottom_layer getName] eq "met1"} "the database routes signals from [expr {$bottom_layer eq "NULL" ? "no set layer" : [$bottom_layer getName]}]"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
            expect 0 "net [$net getName] has a wire on met5"
            break
        }
    }
}

if {[llength $failures]} {
    puts "check_floorplan: FAIL, [llength $failures] of $checks checks"
    exit 1
}
puts "check_floorplan: PASS, $checks checks"
