set db [ord::get_db]

# clock muxes beside their pins
# the placer pulls a mux toward its loads and leaves the port driving a run of a millimetre or more,
# so every mux that scan_clk reaches is set in the top rows under the pin of its own clock
set top [[$block getCoreArea] yMax]
set clock_muxes {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    set mux [$iterm getInst]
    lappend clock_muxes $mux
    $mux swapMaster [$db findMaster $clock_mux_cell]
    set port [lindex [[[$mux findITerm A0] getNet] getBTerms] 0]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $mux setLocation [$pin_box xMin] [expr {$top - 4 * [[$mux getMaster] getHeight]}]
    $mux setPlacementStatus PLACED
}
set core_mux [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]

# clk_fwd registers outside the ranks beside rank 1
# the reset synchronizer of clk_fwd and the lockup latch after the ranks on chain 0 belong to no fence and were
# placed mid-die, 1.3 mm from the ranks, where the tree builder fed them from the ranks' second level over runs
# with 0.67 ns of slew at ss (run r23). They are set beside rank 1, so that they share its leaves.
set fwd_mux [[lindex [[[$block findBTerm clk_fwd] getNet] getITerms] 0] getInst]
set fwd_root [[$fwd_mux findITerm X] getNet]
lassign [$fwd_mux getLocation] fwd_x fwd_y
set west_ranks {}
set others {}
foreach iterm [$fwd_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match u_fwd_passthrough/* [$inst getName]]} {
        lappend others $inst
    } elseif {[lindex [$inst getLocation] 0] < $fwd_x} {
        lappend west_ranks $inst
    }
}
set rank_x [expr {[tcl::mathop::+ {*}[lmap inst $west_ranks {lindex [$inst getLocation] 0}]] / [llength $west_ranks]}]
set rank_y [expr {[tcl::mathop::+ {*}[lmap inst $west_ranks {lindex [$inst getLocation] 1}]] / [llength $west_ranks]}]
foreach inst $others {
    $inst setLocation $rank_x $rank_y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getMaster] eq $tie_master} {
            [$driver getInst] setLocation $rank_x $rank_y
        }
    }
}
puts "[llength $others] clk_fwd registers outside the ranks set beside rank 1"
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

proc split_parts {sinks count} {
    if {$count == 1} {
        return [list $sinks]
    }
    set parts {}
    foreach half [split_half $sinks] {
        lappend parts {*}[split_parts $half [expr {$count / 2}]]
    }
    return $parts
}

# widest gap along the longer side that leaves at least the minimum on each side
proc split_gap {sinks minimum} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut [expr {[llength $sorted] / 2}]
    set widest -1
    for {set i $minimum} {$i <= [llength $sorted] - $minimum} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# a part wider than the tap reach, width plus height, is split again at its median, or at its widest gap
# where the registers stand in groups, so that no leaf tree spans a sparse stretch of the core, and a part
# is never split below the tap minimum
proc compact_parts {sinks reach minimum gaps} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $reach * 1000 || [llength $sinks] < 2 * $minimum} {
        return [list $sinks]
    }
    set parts {}
    foreach half [expr {$gaps ? [split_gap $sinks $minimum] : [split_half $sinks]}] {
        lappend parts {*}[compact_parts $half $reach $minimum $gaps]
    }
    return $parts
}

proc centroid {sinks} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    return [list $x $y]
}

proc place_buffer {name x y input {master ""}} {
    global block db trunk_buffer trunk_buffers
    if {$master eq ""} {
        set master [$db findMaster $trunk_buffer]
    }
    set buffer [odb::dbInst_create $block $master $name]
    lappend trunk_buffers $buffer
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    return $output
}

# a run longer than the limit takes a repeater at its middle, since a clkbuf_16 driving 1.5 to 1.9 mm
# left 0.55 to 0.66 ns of slew at ss at the far end (run r20b), over the 0.5 ns limit
proc run_buffer {name x y to_x to_y input {repeat 1}} {
    global trunk_run_limit
    set output [place_buffer $name $x $y $input]
    if {$repeat && abs($to_x - $x) + abs($to_y - $y) > $trunk_run_limit * 1000} {
        set output [place_buffer ${name}_repeater [expr {($x + $to_x) / 2}] [expr {($y + $to_y) / 2}] $output]
    }
    return $output
}

# a trunk node holds one buffer for each part of its registers, each driving a single run to the
# centroid of its part, because one buffer driving every run of a level took 0.6 to 0.9 ns at ss.
# Parts come from splits at the median across the longer side, so every tap sits at the same depth.
# The runs of the last level are the tap nets, and the tree builder starts each leaf tree at the far
# end of its run.
proc trunk_node {input sinks depth name x y count reach minimum {gaps 0} {repeat 1}} {
    global taps tap_parents
    if {$depth == 0} {
        foreach sink $sinks {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $input
        }
        lappend taps [list $input $x $y]
        return
    }
    if {$depth == 1} {
        lappend tap_parents [list $input $x $y]
    }
    set parts [split_parts $sinks $count]
    if {$depth == 1} {
        set parts [concat {*}[lmap part $parts {compact_parts $part $reach $minimum $gaps}]]
    }
    set index 0
    foreach part $parts {
        lassign [centroid $part] part_x part_y
        set output [run_buffer ${name}_$index $x $y $part_x $part_y $input $repeat]
        trunk_node $output $part [expr {$depth - 1}] ${name}_$index $part_x $part_y 4 $reach $minimum $gaps $repeat
        incr index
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
# the first buffers stand beside the mux, so that the mux drives no long wire
set taps {}
set tap_parents {}
set trunk_buffers {}
lassign [$core_mux getLocation] mux_x mux_y
trunk_node $core_root $sinks $trunk_levels clock_trunk $mux_x $mux_y 8 $tap_reach $tap_minimum

# lane clock gates
# a gate stands beside the mux and drives one buffer beside it for each part of its registers, so
# that the gate takes the place of a trunk level. Fed from a buffer and left among its registers,
# the gate and its spread leaf tree were the latest branch by about 0.6 ns at ss.
set registers_per_tap [expr {[llength $sinks] / [llength $taps]}]
set trunk_parents $tap_parents
set index 0
foreach gate $gates {
    $gate setLocation $mux_x $mux_y
    $gate setPlacementStatus PLACED
    set lane_net [[$gate findITerm GCLK] getNet]
    set lane_sinks {}
    foreach iterm [$lane_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] -> x y
        lappend lane_sinks [list $iterm $x $y]
    }
    # one part for each tap's worth of registers, to the nearest power of two
    # a lane's read-capture registers stand in small groups at both columns, so a lane of more than one
    # part gets a level of two runs first, one to each half, and its parts are split at the gaps between
    # the groups. Split at the median, a tap took registers at two sram edges 930 um apart, and the tree
    # builder's leaves for it stood up to 670 um from their registers (0.42 ns of slew at tt, run r14).
    set parts [expr {2 ** max(0, round(log(double([llength $lane_sinks]) / $registers_per_tap) / log(2)))}]
    # lane runs take no repeater, since the lanes set the latest arrival and a repeater there added 0.44 ns
    if {$parts > 1} {
        trunk_node $lane_net $lane_sinks 2 clock_lane_$index $mux_x $mux_y 2 $lane_tap_reach $lane_tap_minimum 1 0
    } else {
        trunk_node $lane_net $lane_sinks 1 clock_lane_$index $mux_x $mux_y 1 $lane_tap_reach $lane_tap_minimum 1 0
    }
    incr index
}
set tap_parents $trunk_parents
set tap_nets [lmap tap $taps {[lindex $tap 0] getName}]

# sram feed
# the sram branches get a buffer beside the mux of their own, so that their long runs load
# neither the trunk nor the gates
proc feed_buffer {name} {
    global block db trunk_buffer trunk_buffers core_mux core_root
    set feed [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
    lappend trunk_buffers $feed
    lassign [$core_mux getLocation] x y
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$feed findITerm A] connect $core_root
    [$feed findITerm X] connect $net
    return $net
}

# sram branches
# pins close together share one buffer, placed beside the nearest tap parent, so that the long run to the
# pins hangs on that buffer. A buffer among the leaf nets would make the tree builder split that net into
# a register and a macro tree.
# Each branch buffer is driven by a run buffer of its own beside the feed, because one feed net to all ten
# branch buffers had 0.79 ns of slew at their inputs at tt (run r14).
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
    set run [run_buffer clock_sram_run_$index $mux_x $mux_y $tap_x $tap_y $sram_feed]
    set output [run_buffer clock_sram_$index $tap_x $tap_y $x $y $run]
    foreach pin $group {
        [lindex $pin 2] connect $output
    }
    lappend sram_nets [list [lindex $group 0 2] $x $y]
    incr index
}
detailed_placement

# clk_fwd branches
# the mux drives one buffer beside it for each rank, each with its own run, since the tree builder's root
# stood mid-die and drove the runs to both ranks (0.46 ns of slew at ss in run r23, 0.62 ns by the placement
# estimate of run r25b)
set fwd_sinks {}
foreach iterm [$fwd_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] -> x y
    lappend fwd_sinks [list $iterm $x $y]
}
set fwd_taps {}
set index 0
foreach part [split_gap $fwd_sinks 1] {
    lassign [centroid $part] part_x part_y
    set output [run_buffer clock_fwd_$index $fwd_x $fwd_y $part_x $part_y $fwd_root]
    foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $output
    }
    lappend fwd_taps [$output getName]
    incr index
}
puts "clk_fwd taps: [join $fwd_taps { }]"
detailed_placement

# leaf trees under the taps and the other clock roots
set clock_nets [concat $tap_nets $fwd_taps]
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    set net [[[$iterm getInst] findITerm X] getNet]
    if {$net ne $core_root && $net ne $fwd_root} {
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
# the tree builder moves the driver of each listed net onto its registers, so the trunk buffers and
# the clock muxes are held where they stand while it runs
foreach inst [concat $trunk_buffers $clock_muxes] {
    $inst setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$cts_options
foreach inst [concat $trunk_buffers $clock_muxes] {
    $inst setPlacementStatus PLACED
}
detailed_placement

# spread leaves
# the tree builder sets each leaf buffer at a branch point of its tree, which for the pass-through ranks was
# 840 to 1,020 um from the registers that it drives (0.61 ns of slew at tt, run r14), and one leaf there also
# took the reset synchronizer's flop 1.4 mm away. A leaf is split at its widest gaps until each group is
# within the reach, every group but the largest gets a copy of the leaf buffer, fed from the same input so
# that it stays at the depth of the other leaves, and each buffer is set at the centre of its group.
# The leaves under the clk_core taps are split too, ahead of the tap match, since a lane leaf over five sram
# drivers 429 um apart gave 192 ps of clock slew at tt and the latest register of clk_core (runs r27, r28).
proc gap_groups {sinks reach} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $reach * 1000 || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set parts {}
    foreach part [split_gap $sinks 1] {
        lappend parts {*}[gap_groups $part $reach]
    }
    return $parts
}

set moved_leaves 0
set leaf_copies 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK GATE_N}} continue
        lassign [$iterm getAvgXY] -> x y
        lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    set groups [gap_groups $sinks $leaf_reach]
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set leaf [$driver getInst]
    lassign [centroid [lindex $groups 0]] x y
    lassign [$leaf getLocation] leaf_x leaf_y
    if {[llength $groups] == 1 && abs($x - $leaf_x) + abs($y - $leaf_y) <= $leaf_reach * 500} continue
    $leaf setLocation $x $y
    incr moved_leaves
    # the tree builder's dummy loads stay beside their leaf buffer
    foreach iterm [$net getITerms] {
        if {[string match clkload* [[$iterm getInst] getName]]} {
            [$iterm getInst] setLocation $x $y
        }
    }
    set leaf_input [[$leaf findITerm A] getNet]
    set index 0
    foreach group [lrange $groups 1 end] {
        lassign [centroid $group] x y
        set output [place_buffer [$leaf getName]_split_$index $x $y $leaf_input [$leaf getMaster]]
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $output
        }
        incr index
        incr leaf_copies
    }
}
puts "$moved_leaves leaves set at their registers, $leaf_copies leaf buffers added"
detailed_placement

# early taps
# a tap whose registers see the clock earlier than the latest tap's by more than the tolerance at the
# slow corner gets a delay buffer at the far end of its run, so that the near taps do not set the skew.
# At the near end the delay buffer would drive the run itself, which added up to 0.7 ns.
set_propagated_clock [all_clocks]
set tap_names [dict create]
foreach tap $taps {
    dict set tap_names [[lindex $tap 0] getName] 1
}
set tap_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $tap_names [$net getName]]} {
        set driver [$net getFirstOutput]
        set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$net ne "NULL"} {
        dict lappend tap_pins [$net getName] $pin
    }
}
proc tap_arrivals {} {
    global tap_pins
    estimate_parasitics -placement
    report_wns -max
    set tap_times [dict create]
    dict for {name pins} $tap_pins {
        set times {}
        foreach pin $pins {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path ne "NULL"} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        if {[llength $times]} {
            dict set tap_times $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $tap_times
}

# the delay buffer comes out and its driver takes the tap net back, which keeps the tap's name
proc remove_tap_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} {
        error "[$buffer getName] does not stand alone on [$input getName]"
    }
    set driver [$input getFirstOutput]
    odb::dbInst_destroy $buffer
    $driver disconnect
    $driver connect $output
    odb::dbNet_destroy $input
}

# a delay that takes its tap later than the latest tap is taken out again, and that tap is left early.
# The first delay at the far end of a slow run added up to 0.36 ns against the tolerance of 0.2 ns, so
# taps overshot the latest one by up to 0.09 ns and set clk_core's insertion (run r27).
set settled [dict create]
for {set round 0} {$round < $tap_match_limit} {incr round} {
    set tap_times [tap_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $tap_times]]
    set delayed [dict create]
    dict for {name time} $tap_times {
        if {$time >= $latest - $tap_match_tolerance || [dict exists $settled $name]} continue
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                break
            }
        }
        set buffer [insert_buffer -net $name -buffer_cell $cts_delay_buffer \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_tap_delay \
            -net_name clock_tap_delay]
        dict set delayed $name [$block findInst [get_full_name $buffer]]
    }
    if {![dict size $delayed]} {
        puts [format "taps' mean arrival up to %.3f ns, no tap delayed" $latest]
        break
    }
    detailed_placement
    set tap_times [tap_arrivals]
    set undone 0
    dict for {name buffer} $delayed {
        if {[dict get $tap_times $name] <= $latest} continue
        remove_tap_delay $buffer
        dict set settled $name 1
        incr undone
    }
    puts [format "taps' mean arrival up to %.3f ns, %d taps delayed, %d of these delays taken out again" \
        $latest [dict size $delayed] $undone]
}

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
