source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
load_stage $::env(CTS_INPUT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# late arrival of the rising clock edge at a register's clock pin, at the slow corner
proc clock_arrival {inst} {
    foreach pin [get_pins -of_objects [get_cells [get_full_name $inst]]] {
        if {[get_property $pin is_clock]} {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            return [sta::time_sta_ui [$path arrival]]
        }
    }
    error "[get_full_name $inst] has no clock pin"
}

# mean clk_core minus clk_smp arrival over the register pairs of the crossing paths, in ns
proc crossing_offset {} {
    report_wns -max
    set offsets {}
    foreach {from to} {clk_smp clk_core clk_core clk_smp} {
        foreach end [find_timing_paths -corner slow -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                -group_path_count 100000 -endpoint_path_count 1] {
            set launch [clock_arrival [[get_property $end startpoint] instance]]
            set capture [clock_arrival [[get_property $end endpoint] instance]]
            lappend offsets [expr {$from eq "clk_core" ? $launch - $capture : $capture - $launch}]
        }
    }
    if {![llength $offsets]} {
        error "no path crosses between clk_smp and clk_core"
    }
    return [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [llength $offsets]]
}

# sram clock pins off the tree builder
# the builder gives macro clock pins a tree of their own and then delays every register to match it,
# so the sram pins are taken off before the tree is built and hung on its nearest leaf afterwards
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        set root [[[$iterm getNet] getFirstOutput] getInst]
        lappend sram_clock_pins [list $iterm $root]
        $iterm disconnect
    }
}
puts "[llength $sram_clock_pins] sram clock pins taken off the tree"

# stock tree under each clock mux
set cts_options {}
foreach {option value} [list -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers $cts_buffer_distance] {
    if {$value ne ""} {
        lappend cts_options $option $value
    }
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none {*}$cts_options

# leaf nets of each root, reached through clock buffers only
proc leaf_nets {root} {
    set leaves {}
    set nets [list [[$root findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__clkbuf_} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[[$inst getMaster] isSequential]} {
                incr registers
            }
        }
        if {$registers} {
            set driver [[$net getFirstOutput] getInst]
            lappend leaves [list $net {*}[[$driver getBBox] xMin] [[$driver getBBox] yMin]]
        }
    }
    return $leaves
}

# sram clock pins on the nearest leaf
foreach entry $sram_clock_pins {
    lassign $entry iterm root
    if {![info exists leaves($root)]} {
        set leaves($root) [leaf_nets $root]
    }
    lassign [$iterm getAvgXY] -> x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves($root) {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement
if {[info exists ::env(CTS_TREE_OUTPUT)]} {
    save_stage $::env(CTS_TREE_OUTPUT)
    if {[info exists ::env(CTS_TREE_ONLY)]} {
        exit
    }
}

# propagated clocks from here on, and port budgets taken against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners "after clock tree"

# clk_smp root delay
# clk_smp drives far fewer sinks than clk_core, so its tree is shorter, and it is delayed at the
# root until the crossing flops on both sides see the same edge
set smp_root [[[$block findInst u_clk_smp_mux/u_cell] findITerm X] getNet]
for {set i 0} {$i < $smp_match_limit} {incr i} {
    lassign [crossing_offset] offset paths
    puts [format "clk_core minus clk_smp at %d crossing paths: %.3f ns" $paths $offset]
    if {$offset < $smp_match_tolerance} {
        break
    }
    insert_buffer -net [$smp_root getName] -buffer_cell $cts_delay_buffer -buffer_name smp_root_delay \
        -net_name smp_root_delay
    foreach iterm [$smp_root getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
        }
    }
    set location [[$block findInst u_clk_smp_mux/u_cell] getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
}

# setup and hold repair at both corners
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement
report_corners "after setup repair"
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "after hold repair"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

foreach clock {clk_core clk_smp clk_fwd clk_apb scan_clk} {
    puts "slow setup $clock: [slack_summary slow max -path_group $clock]"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_design_area

save_stage $::env(CTS_OUTPUT)
