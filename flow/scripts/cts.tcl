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

# constant nets
# a tie cell drove 32 sram drivers over the whole die (1.29 ns of slew at their inputs, run r11), and
# inverters behind tied bank enables ran 730 um at 1.85 ns. repair_design leaves nets that the timer holds
# constant, so buffers and inverters fed by a tie become tie cells themselves, and every tie output then
# gets a tie cell of its own beside each load.
set tie_master [[ord::get_db] findMaster $tie_cell]

proc tie_value {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $::tie_master} {
        return ""
    }
    return [expr {[[$driver getMTerm] getName] eq "HI"}]
}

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
detailed_placement

# clk_core trunk, sram branches and leaf trees
source flow/scripts/clock_trunk.tcl
detailed_placement

# scan_clk port buffer
# buffer_ports leaves clock inputs alone, so the test clock reached the four clock muxes straight from
# its pin. The buffer stands inside the core edge below the pin.
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm scan_clk] getBBox]
set buffer_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set buffer_y [expr {min([$pin_box yMin], [[$block getCoreArea] yMax]) / double($dbu) - 10.0}]
insert_buffer -net scan_clk -buffer_cell $clock_port_buffer -location [list $buffer_x $buffer_y] \
    -buffer_name scan_clk_port_buffer -net_name scan_clk_buffered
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

# clk_apb and clk_fwd root delays
# in shift every tree runs from scan_clk, and the clk_apb registers, on the shortest tree, were 1.384 ns
# early against the mean of the port registers at ss (limit 1.2 ns, run r11), as were the clk_fwd ranks
# once each rank had its own branch (1.328 ns, run r27). Each root is delayed until its latest register is
# within the tolerance of clk_core's median register at the slow corner. The delay cells stand at the far
# end of the root net, beside the tree's first buffer, since one beside the mux drove the whole run
# (0.164 pF) and added 1.7 ns at ss.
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

proc delay_root {clock mux_name cell tolerance limit} {
    global block dbu
    set root [[[$block findInst $mux_name] findITerm X] getNet]
    for {set round 0} {$round < $limit} {incr round} {
        report_wns -max
        set core_times [register_arrivals clk_core]
        set median [lindex $core_times [expr {[llength $core_times] / 2}]]
        set latest [lindex [register_arrivals $clock] end]
        puts [format "%s latest register %.3f ns, clk_core median %.3f ns at ss" $clock $latest $median]
        if {$latest >= $median - $tolerance} break
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
            }
        }
        insert_buffer -net [$root getName] -buffer_cell $cell \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_[string range $clock 4 end]_delay -net_name clock_[string range $clock 4 end]_delay
        detailed_placement
        estimate_parasitics -placement
    }
    puts "$round delay cells at the $clock root"
}

delay_root clk_apb u_clk_apb_mux/u_cell $apb_delay_cell $apb_match_tolerance $apb_delay_limit
delay_root clk_fwd u_clk_fwd_mux/u_cell $fwd_delay_cell $fwd_match_tolerance $fwd_delay_limit
unset_case_analysis [get_ports scan_mode]

# setup and hold repair at both corners
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
estimate_parasitics -placement
report_corners "after setup repair"
record_hold_repair 4_cts $::env(CTS_OUTPUT) -hold_margin $cts_hold_margin
# no mirroring here, since two runs of this stage from one database mirrored 32,960 and 32,959 cells, with 17
# clock delay buffers in other orientations, and every stage after it then differed
detailed_placement
estimate_parasitics -placement
report_corners "after hold repair"

# setup once more after legalization
# the setup repair reached its margin, but legalizing its cells left the slow corner at -0.009 ns on the
# store enables of the symbol output FIFO
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after the second setup repair"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# clock pins over the slew limit at the slow corner
# a report and not an exit check, since the placement estimate reads the long runs 10 to 25% slower than their
# extracted wires (run r23), and the lane runs are still over the limit
tee -quiet -variable slew_report {report_check_types -max_slew -violators -corner slow -digits 3}
set slow_clock_pins [dict create]
foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $slew_report] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set slow_clock_pins $name $slew
    }
}
puts "[dict size $slow_clock_pins] clock pins over the slew limit at ss by the placement estimate"
foreach {name slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $slow_clock_pins] 0 19] {
    puts "  $name $slew"
}

foreach clock {clk_core clk_smp clk_fwd clk_apb scan_clk} {
    puts "slow setup $clock: [slack_summary slow max -path_group $clock]"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_design_area

finish_stage $::env(CTS_OUTPUT) [timing_failures $cts_exit_setup 0.0]
