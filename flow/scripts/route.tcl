source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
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

# global route
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# the router's own slack estimate reruns extraction in every congestion pass, which took 20 s a pass here
set congestion_report [file rootname $::env(ROUTE_GLOBAL_OUTPUT)]_congestion.rpt
global_route -congestion_iterations $route_congestion_iterations -critical_nets_percentage 0 -allow_congestion \
    -congestion_report_file $congestion_report -verbose
set overflow 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow [tcl::mathop::+ 0 {*}[lmap {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {set count}]]
    close $handle
}
puts "global route overflow: $overflow"
estimate_parasitics -global_routing
report_corners "global route"

# antennas
# repair waits for the detailed routes, since each incremental reroute here spent about 40 s a pass
# on the overflow at the sram edges that no pass removes
check_antennas
report_design_area
save_stage $::env(ROUTE_GLOBAL_OUTPUT)
