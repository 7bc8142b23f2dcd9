proc slew_violators {} {
    tee -quiet -variable report {report_check_types -max_slew -violators}
    return [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report]
}

# the timer names an instance inside a generate block without the escapes that the database keeps
# before its brackets (g_lane\[0\].u_farrow_lane), and such drivers were skipped before run r23
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# instance pin that the timer names, or NULL for a port or a pin without a net
proc find_pin {name} {
    set split [string last / $name]
    if {$split < 0} {
        return NULL
    }
    set inst [find_instance [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    return $iterm
}

# each driver of a net over the slew limit takes the largest size of its type up to the stated one
proc upsize_slew_drivers {sizes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set upsized {}
    foreach {match name} [slew_violators] {
        set iterm [find_pin $name]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            set driver NULL
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL"} continue
            set inst $driver
        }
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || [$master isBlock] || [$master isSequential] || $inst in $upsized} {
            puts "  $name: driver [$inst getName] [$master getName] left, dont_touch [$inst isDoNotTouch]"
            continue
        }
        if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} continue
        foreach larger [lsort -integer -decreasing $sizes] {
            if {$larger <= $size} break
            set target [$db findMaster ${family}_$larger]
            if {$target ne "NULL"} {
                $inst swapMaster $target
                lappend upsized $inst
                break
            }
        }
    }
    puts "[llength $upsized] drivers of nets over the slew limit upsized"
    return [llength $upsized]
}

# slew and capacitance repair on the global routes, then an incremental route of what it changed
proc repair_design_routed {congestion_report} {
    global slew_margin cap_margin route_max_wire_length route_driver_sizes
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $route_max_wire_length
    upsize_slew_drivers $route_driver_sizes
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
}

# a later global-route session loads the database of the one before it and routes the whole block again
proc route_session {database congestion_report} {
    global signal_layers clock_layers route_layer_adjustments route_congestion_iterations
    load_stage $database
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_iterations $route_congestion_iterations -critical_nets_percentage 0 -allow_congestion \
        -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
}
