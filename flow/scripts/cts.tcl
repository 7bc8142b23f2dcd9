source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
source flow/scripts/hold_record.tcl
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

# clk_core trunk, sram branches and leaf trees
source flow/scripts/clock_trunk.tcl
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
# scan_mode is held low while it is measured, so that no pin takes its arrival from scan_clk
set smp_root [[[$block findInst u_clk_smp_mux/u_cell] findITerm X] getNet]
set_case_analysis 0 [get_ports scan_mode]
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
unset_case_analysis [get_ports scan_mode]

# setup and hold repair at both corners
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement
report_corners "after setup repair"
record_hold_repair 4_cts $::env(CTS_OUTPUT) -hold_margin $cts_hold_margin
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
