source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
source flow/scripts/hold_record.tcl
source flow/scripts/slew_repair.tcl
set ::clock_tree_built 1
load_stage $::env(ROUTE_INPUT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# trunk rule
# clock nets that feed only other clock buffers carry the long runs of each tree, so they get double width and
# double spacing to cut their resistance and coupling
# every routing layer needs a rule of its own, so the layers below keep their default width and spacing.
# A width of 0 leaves the trunk on default rules.
set trunk_nets 0
if {$trunk_width > 0} {
    set rule [odb::dbTechNonDefaultRule_create $block $trunk_rule]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        if {[$layer getName] in $clock_layers} {
            $layer_rule setWidth [expr {round($trunk_width * 1000)}]
            $layer_rule setSpacing [expr {round($trunk_spacing * 1000)}]
        } else {
            $layer_rule setWidth [$layer getWidth]
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
        if {[llength $loads] && [llength [lsearch -all -not -regexp $loads {__clkbuf_}]] == 0} {
            $net setNonDefaultRule $rule
            incr trunk_nets
        }
    }
}
puts "$trunk_nets clock trunk nets on $trunk_rule"

# buffer runs on the critical paths
# the read path of the estimate table kept a run of eleven single-fanout wire buffers from the placement
# repair, 40 um apart and 3.1 ns long at ss, which repair_timing never took out (runs r15 and r16). Runs of
# four or more such buffers are removed before the block is routed, since remove_buffers after a global
# route stopped in the router's net removal (signal 11), and the repair on the global routes buffers those
# nets again. Placement estimates read such long nets short, so paths within 1.5 ns are searched.
estimate_parasitics -placement
set buffer_runs {}
set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 1.5]
foreach path_end $paths {
    set run {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL" || [string range $name [expr {$split + 1}] end] ni {X Y Q}} continue
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        if {[$net getSigType] eq "CLOCK"} continue
        if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 2
                && ![$inst isDoNotTouch]} {
            lappend run [$inst getName]
            continue
        }
        if {[llength $run] >= 4} {
            lappend buffer_runs {*}$run
        }
        set run {}
    }
    if {[llength $run] >= 4} {
        lappend buffer_runs {*}$run
    }
}
set buffer_runs [lsort -unique $buffer_runs]
puts "[llength $paths] paths within 1.5 ns, [llength $buffer_runs] buffers in runs of four or more removed"
# remove_buffers with no instance that it finds removes every buffer, which a list of instances in one
# argument did here, so each name must resolve and the count of instances is checked after it
if {[llength $buffer_runs]} {
    foreach name $buffer_runs {
        if {[llength [get_cells $name]] != 1} {
            error "buffer $name of a run does not resolve to one cell"
        }
    }
    set instances [llength [$block getInsts]]
    remove_buffers {*}$buffer_runs
    set removed [expr {$instances - [llength [$block getInsts]]}]
    if {$removed != [llength $buffer_runs]} {
        error "remove_buffers took out $removed cells, not the [llength $buffer_runs] of the runs"
    }
    puts "removed: $buffer_runs"
}

# global route
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# the router's own slack estimate reruns extraction in every congestion pass, which took 20 s a pass here
set stem [file rootname $::env(ROUTE_GLOBAL_OUTPUT)]
# the router writes a congestion report only where it leaves overflow, so reports of an earlier run go first
file delete ${stem}_congestion_first.rpt ${stem}_congestion_design.rpt ${stem}_congestion_timing.rpt ${stem}_congestion.rpt
global_route -congestion_iterations $route_congestion_iterations -critical_nets_percentage 0 -allow_congestion \
    -congestion_report_file ${stem}_congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# repair on global-route parasitics
# routed long nets come out longer than their placement estimate, which left slew misses of up to 2.6 ns
# on repair buffer chains, so slew, capacitance and timing are repaired again on the global routes
# the incremental passes carry the overflow at the sram edges, and without -allow_congestion the first one
# stopped with GRT-0232 after 30 minutes (run r08)
# drivers that repair_design passes over are upsized
puts "pins over the slew limit on the global routes: [expr {[llength [slew_violators]] / 2}]"
repair_design_routed ${stem}_congestion_design.rpt
report_corners "after repair_design"
puts "pins over the slew limit after repair_design: [expr {[llength [slew_violators]] / 2}]"
foreach {match name} [lrange [slew_violators] 0 29] {
    puts "  $match"
}
repair_timing -setup -setup_margin $route_setup_margin
record_hold_repair 5_1_global_route $::env(ROUTE_GLOBAL_OUTPUT) -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners "after repair_timing"

# antennas
# diodes go in on the global routes, ahead of detailed routing, so that no routed net has to be cut open
# its own incremental routing stopped with GRT-0232 on the SRAM-edge overflow of run r08 without -allow_congestion
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -diode_only -allow_congestion
check_placement -verbose
puts "antenna violations on the global routes: [check_antennas] nets"
estimate_parasitics -global_routing
report_corners "after antenna repair"

# the repair after the diodes runs in a session of its own, since repair_design after repair_antennas in
# this one stopped with EST-0104 (inconsistent parasitics state), even after a new global route
report_design_area
save_stage [file rootname $::env(ROUTE_GLOBAL_OUTPUT)]_diodes.odb
