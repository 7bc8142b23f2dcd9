set insertion_limit 3.5
set skew_limit 0.6
set segment_budget {mux 0.5 trunk 2.3 leaves 0.6}
set modes {func shift}
set corners {ss tt ff}
set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "build/backend/6_final.odb"}]
set spef_dir [expr {[info exists ::env(CLOCK_REPORT_SPEF_DIR)] ? $::env(CLOCK_REPORT_SPEF_DIR) : "build/backend/spef"}]

# one openroad session for each mode and corner, each printing its figures, judged here
if {[info commands read_db] eq ""} {
    set failures 0
    set rows {}
    set segment_rows {}
    foreach mode $modes {
        foreach corner $corners {
            set ::env(CLOCK_REPORT_MODE) $mode
            set ::env(CLOCK_REPORT_CORNER) $corner
            if {[catch {exec -ignorestderr openroad -no_init -exit -threads 4 [info script] 2>@1} output]} {
                puts "clock_report: the $mode session at $corner failed\n[string range $output end-3000 end]"
                incr failures
                continue
            }
            set found [regexp -all -inline -line {^FIGURE .*$} $output]
            if {![llength $found]} {
                puts "clock_report: the $mode session at $corner printed no figures\n[string range $output end-3000 end]"
                incr failures
            }
            foreach line $found {
                lappend rows [lrange $line 1 end]
            }
            set split [regexp -all -inline -line {^SEGMENTS .*$} $output]
            if {$mode eq "func" && [llength $split] != [llength $found] - 1} {
                puts "clock_report: the $mode session at $corner split [llength $split] of [expr {[llength $found] - 1}] clocks into segments"
                incr failures
            }
            foreach line $split {
                lappend segment_rows [lrange $line 1 end]
            }
        }
    }
    puts [format "%-6s %-6s %-26s %9s %9s  %s" mode corner item "insertion" skew result]
    foreach row $rows {
        lassign $row mode corner item insertion skew
        set result pass
        if {($insertion ne "-" && $insertion > $insertion_limit) || $skew > $skew_limit} {
            set result FAIL
            incr failures
        }
        puts [format "%-6s %-6s %-26s %9s %9.3f  %s" $mode $corner $item $insertion $skew $result]
    }
    puts "limits: insertion $insertion_limit ns, skew $skew_limit ns"

    # insertion by segment on each clock's latest path, against the trunk's budget at ss
    puts ""
    puts [format "%-6s %-10s %7s %7s %7s  %-10s %s" corner clock mux trunk leaves "" "latest register"]
    foreach row $segment_rows {
        lassign $row mode corner clock mux trunk leaves pin
        set over {}
        if {$corner eq "ss" && $clock eq "clk_core"} {
            foreach name {mux trunk leaves} {
                if {[set $name] > [dict get $segment_budget $name]} {
                    lappend over $name
                }
            }
        }
        set note [expr {[llength $over] ? "over [join $over {, }]" : ""}]
        puts [format "%-6s %-10s %7.3f %7.3f %7.3f  %-10s %s" $corner $clock $mux $trunk $leaves $note $pin]
    }
    puts "budget of clk_core at ss: mux [dict get $segment_budget mux], trunk [dict get $segment_budget trunk],\
        leaves [dict get $segment_budget leaves] ns"
    if {[info exists ::env(CLOCK_REPORT_ESTIMATE)]} {
        puts "parasitics estimated from placement, so these figures are early estimates"
    }
    if {$failures} {
        puts "clock_report: FAIL, $failures misses"
        exit 1
    }
    puts "clock_report: PASS"
    exit 0
}

set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set libraries [dict create ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95]
set rules [dict create ss max tt nom ff min]

# views of one corner
read_db $database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $libraries $corner].lib
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# parasitics extracted from the routed layout, once for each corner
# a tree that is not routed yet can be judged early from placement estimates, and says so
set spef $spef_dir/$corner.spef
if {[info exists ::env(CLOCK_REPORT_ESTIMATE)]} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    puts "parasitics estimated from placement"
} elseif {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "$database has no routed wires to extract"
    }
    file mkdir $spef_dir
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $spef
}
if {![info exists ::env(CLOCK_REPORT_ESTIMATE)]} {
    read_spef $spef
}

set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_ESTIMATE)]} {
    estimate_parasitics -placement
}
report_wns -max

# late arrival of the rising clock edge at every register clock pin
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# the tree that a register hangs from, named by the clock mux at its root
proc tree_of {inst} {
    foreach name {CLK GATE_N GATE clk0} {
        set clock_pin [$inst findITerm $name]
        if {$clock_pin ne "NULL"} break
    }
    if {$clock_pin eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[$cell findITerm A0] ne "NULL"} {
            return [[[$cell findITerm A0] getNet] getName]
        }
        set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}

# insertion and skew within each tree
# in shift mode the test clock drives every tree, so only the skew within each tree is judged there
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set time [arrival $pin]
        if {$time eq ""} continue
        set inst_name [get_full_name [$pin instance]]
        set tree [expr {$mode eq "func" ? [get_name $clock] : [tree_of [sta::sta_to_db_inst [$pin instance]]]}]
        set register($inst_name) $time
        dict lappend times $tree $time
    }
}
if {![info exists times]} {
    error "no register clock pin has an arrival"
}
dict for {tree values} $times {
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    set insertion [expr {$mode eq "func" ? [format %.3f $longest] : "-"}]
    puts [format "FIGURE %s %s %s %s %.3f" $mode $corner $tree $insertion [expr {$longest - $shortest}]]
    puts [format "%s: %d sinks, latency %.3f to %.3f ns" $tree [llength $values] $shortest $longest]
}

# insertion by segment on the latest path of each clock
# the mux segment ends at the clock mux's output, and the leaves start at the output of the last cell that is
# neither the tree builder's (clkbuf_) nor a leaf buffer of the trunk (clock_leaf_), so that delay buffers
# and copies of clock gates count as trunk
if {$mode eq "func"} {
    foreach clock [all_clocks] {
        set latest ""
        foreach pin [all_registers -clock $clock -clock_pins] {
            set time [arrival $pin]
            if {$time ne "" && ($latest eq "" || $time > [arrival $latest])} {
                set latest $pin
            }
        }
        if {$latest eq ""} continue
        set mux_end ""
        set leaf_start 0.0
        foreach path_pin [[sta::vertex_worst_arrival_path_rf [lindex [$latest vertices] 0] rise max] pins] {
            if {[get_property $path_pin direction] ne "output"} continue
            set cell [sta::sta_to_db_inst [$path_pin instance]]
            set time [arrival $path_pin]
            if {[$cell findITerm A0] ne "NULL"} {
                set mux_end $time
            }
            if {![string match clkbuf_* [$cell getName]] && ![string match clock_leaf_* [$cell getName]]} {
                set leaf_start [expr {max($leaf_start, $time)}]
            }
        }
        if {$mux_end eq ""} {
            error "the latest path of [get_name $clock] passes no clock mux"
        }
        set end [arrival $latest]
        puts [format "SEGMENTS %s %s %s %.3f %.3f %.3f %s" $mode $corner [get_name $clock] $mux_end \
            [expr {$leaf_start - $mux_end}] [expr {$end - $leaf_start}] [get_full_name $latest]]
    }
}

# skew between clk_smp and clk_core at the flops on either side of each crossing
if {$mode eq "func"} {
    set worst 0.0
    set worst_pair ""
    set pairs 0
    foreach {from to} {clk_smp clk_core clk_core clk_smp} {
        foreach end [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
            set launch [get_full_name [[get_property $end startpoint] instance]]
            set capture [get_full_name [[get_property $end endpoint] instance]]
            if {![info exists register($launch)] || ![info exists register($capture)]} continue
            set skew [expr {abs($register($capture) - $register($launch))}]
            incr pairs
            if {$skew >= $worst} {
                set worst $skew
                set worst_pair "$launch to $capture"
            }
        }
    }
    if {!$pairs} {
        error "no register pair crosses between clk_smp and clk_core"
    }
    puts [format "FIGURE %s %s clk_smp-clk_core - %.3f" $mode $corner $worst]
    puts [format "clk_smp and clk_core: %d crossing pairs, worst %.3f ns from %s" $pairs $worst $worst_pair]
}
