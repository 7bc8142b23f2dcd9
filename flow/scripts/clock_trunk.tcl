set db [ord::get_db]
set core_mux [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
set core_root [[$core_mux findITerm X] getNet]

# sram clock pins off the root
# the tree builder gives macro clock pins a tree of their own and delays every register to match it,
# so the sram pins are taken off here and fed by branches of the trunk instead
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne $core_root} {
            error "[$inst getName]/$name is not on [$core_root getName]"
        }
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

# clock gates and registers on the root
set gates {}
set sinks {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    } else {
        lassign [$iterm getAvgXY] -> x y
        lappend sinks [list $iterm $x $y]
    }
}
puts "[llength $sinks] registers, [llength $gates] clock gates and [llength $sram_pins] sram clock pins on [$core_root getName]"

proc split_half {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# one trunk buffer at the centroid of its registers, feeding four quarters made by two splits at the
# median across the longer side, so that every tap sits at the same depth and carries as many registers
proc trunk_branch {input sinks depth name {location ""}} {
    global block db trunk_buffer taps tap_parents
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    if {$location ne ""} {
        lassign $location x y
    }
    set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    if {$depth == 0} {
        foreach sink $sinks {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $output
        }
        lappend taps [list $output $x $y]
        return
    }
    if {$depth == 1} {
        lappend tap_parents [list $output $x $y]
    }
    set index 0
    foreach half [split_half $sinks] {
        foreach quarter [split_half $half] {
            trunk_branch $output $quarter [expr {$depth - 1}] ${name}_$index
            incr index
        }
    }
}

proc nearest {nodes x y} {
    set best ""
    set best_distance 1e12
    foreach node $nodes {
        lassign $node net node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# trunk
# two first buffers, one for each half of the registers, stand beside the mux, so that the mux drives no
# long wire and each of them drives half the spine
set taps {}
set tap_parents {}
set index 0
foreach half [split_half $sinks] {
    trunk_branch $core_root $half $trunk_levels clock_trunk_$index [$core_mux getLocation]
    incr index
}
set tap_nets [lmap tap $taps {[lindex $tap 0] getName}]

# clock gates and sram branches on feeds of their own
# a gate with its own leaf tree is slower than a trunk buffer with its tap and leaf tree, so the gates
# are fed by a buffer beside the mux, at the depth of the first trunk buffers but without their load.
# The sram branches get a second such feed, so that their long runs load neither the trunk nor the gates.
proc feed_buffer {name} {
    global block db trunk_buffer core_mux core_root
    set feed [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
    lassign [$core_mux getLocation] x y
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$feed findITerm A] connect $core_root
    [$feed findITerm X] connect $net
    return $net
}

if {[llength $gates]} {
    set feed_net [feed_buffer clock_gate_feed]
}
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $feed_net
    lappend tap_nets [[[$gate findITerm GCLK] getNet] getName]
}

# sram branches
# pins close together share one buffer, placed beside the nearest tap parent, so that the long run to the
# pins hangs on that buffer. A buffer among the leaf nets would make the tree builder split that net into
# a register and a macro tree.
set sram_groups {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] -> x y
    set joined 0
    for {set i 0} {$i < [llength $sram_groups]} {incr i} {
        lassign [lindex $sram_groups $i 0] first_x first_y
        if {abs($first_x - $x) + abs($first_y - $y) <= $sram_pin_reach * 1000} {
            lset sram_groups $i end+1 [list $x $y $iterm]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend sram_groups [list [list $x $y $iterm]]
    }
}
set sram_feed [feed_buffer clock_sram_feed]
set sram_nets {}
set index 0
foreach group $sram_groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    lassign [nearest $tap_parents $x $y] parent tap_x tap_y
    set name clock_sram_$index
    set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $sram_feed
    [$buffer findITerm X] connect $output
    foreach pin $group {
        [lindex $pin 2] connect $output
    }
    lappend sram_nets [list [lindex $group 0 2] $x $y]
    incr index
}
detailed_placement

# leaf trees under the taps, the gates and the other clock roots
set clock_nets $tap_nets
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    set net [[[$iterm getInst] findITerm X] getNet]
    if {$net ne $core_root} {
        lappend clock_nets [$net getName]
    }
}
set cts_options {}
foreach {option value} [list -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers $cts_buffer_distance] {
    if {$value ne ""} {
        lappend cts_options $option $value
    }
}
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$cts_options
detailed_placement

# sram arrival match
# an sram branch has no leaf levels, so delay buffers are added beside its pins until the pins see the
# clock within the tolerance of the registers' median arrival at the slow corner
set_propagated_clock [all_clocks]
for {set round 0} {$round < $sram_match_limit} {incr round} {
    estimate_parasitics -placement
    report_wns -max
    set register_times {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $sram_master} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} {
            lappend register_times [sta::time_sta_ui [$path arrival]]
        }
    }
    set register_times [lsort -real $register_times]
    set median [lindex $register_times [expr {[llength $register_times] / 2}]]
    set early 0
    foreach entry $sram_nets {
        lassign $entry iterm x y
        set time 1e9
        foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            set time [expr {min($time, [sta::time_sta_ui [$path arrival]])}]
        }
        puts [format "%s at %.3f ns, registers' median %.3f ns" [[$iterm getNet] getName] $time $median]
        if {$time < $median - $sram_match_tolerance} {
            insert_buffer -net [[$iterm getNet] getName] -buffer_cell $cts_delay_buffer \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_sram_delay \
                -net_name clock_sram_delay
            incr early
        }
    }
    if {!$early} {
        break
    }
    detailed_placement
}
