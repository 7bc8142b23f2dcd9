# nets over the antenna rule by their gates, from check_antennas's report
proc antenna_report_nets {report} {
    set handle [open $report]
    set names [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
    close $handle
    set nets {}
    foreach {match name} $names {
        lappend nets [string map {\\ {}} $name]
    }
    return [lsort -unique $nets]
}

proc is_diode {inst} {
    return [string match *diode* [[$inst getMaster] getName]]
}

# signal loads of a net, its diodes aside
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The router names each new diode ANTENNA_ and a count, and with diodes removed the next name was already
# taken, which crashed repair_antennas (signal 11 in setDiodeLoc). The diodes left are numbered again from 0,
# outside an incremental route, since a rename inside one left the detailed router's pin access without an
# instance (DRT-9419).
proc renumber_diodes {} {
    set block [ord::get_db_block]
    set diodes {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
            lappend diodes [list $number $inst]
        }
    }
    set diodes [lsort -integer -index 0 $diodes]
    foreach entry $diodes {
        [lindex $entry 1] rename "ANTENNA_renumbered_[lindex $entry 0]"
    }
    set index 0
    foreach entry $diodes {
        [lindex $entry 1] rename "ANTENNA_$index"
        incr index
    }
}

proc worst_slack_through {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set paths [find_timing_paths -through $pin -corner slow -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# A long net into one small gate, or a few gates close together, breaks the antenna rule by its wire
# length, and each diode after the first lowers its ratio little. Such a net gets a buffer beside its
# gates in place of its diodes, so that the long wire ends on the buffer's larger gate. Nets whose paths
# are within the setup margin are left to the diodes, since the buffer costs about 0.1 ns at ss.
proc split_antenna_nets {report} {
    global antenna_split_buffer antenna_split_reach antenna_macro_reach route_setup_margin
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_split_buffer]

    # diodes on each net
    set diodes [dict create]
    foreach inst [$block getInsts] {
        if {[is_diode $inst]} {
            dict lappend diodes [[[$inst findITerm DIODE] getNet] getName] $inst
        }
    }

    # candidates: nets over the rule now, and nets with more diodes than gates
    set names [antenna_report_nets $report]
    dict for {name instances} $diodes {
        set net [$block findNet $name]
        if {[llength $instances] > [llength [net_loads $net]]} {
            lappend names $name
        }
    }

    # nets into macro input pins from a driver farther than the reach
    # an sram input pin has 0.06 um2 of gate area, so 350 um of wire gave a ratio of 8,000 after detailed
    # routing, and the diodes that the router adds for such a pin stand at the macro's origin (run r21)
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            lassign [$driver getAvgXY] found driver_x driver_y
            if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $antenna_macro_reach * 1000} {
                lappend names [$net getName]
            }
        }
    }

    set chosen {}
    set skipped [dict create]
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            dict incr skipped "not a signal net"
            continue
        }
        set loads [net_loads $net]
        if {![llength $loads]} {
            dict incr skipped "no load"
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        if {$reach > $antenna_split_reach} {
            dict incr skipped "loads apart"
            continue
        }
        set slack [tcl::mathfunc::min {*}[lmap iterm $loads {worst_slack_through $iterm}]]
        if {$slack < $route_setup_margin} {
            dict incr skipped "within the setup margin"
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend chosen [list $net $loads $x $y]
    }

    # the buffers, then the diodes of their nets out
    set removed 0
    set index 0
    foreach candidate $chosen {
        lassign $candidate net loads x y
        while {[$block findInst antenna_split_$index] ne "NULL" || [$block findNet antenna_split_net_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master antenna_split_$index]
        set split_net [odb::dbNet_create $block antenna_split_net_$index]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $split_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $split_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {[dict exists $diodes [$net getName]]} {
            foreach diode [dict get $diodes [$net getName]] {
                odb::dbInst_destroy $diode
                incr removed
            }
        }
    }
    dict for {reason count} $skipped {
        puts "  $count candidate nets left: $reason"
    }
    puts "antenna split: [llength $chosen] nets buffered at their gates, $removed diodes removed"
    return [llength $chosen]
}

# A long net into a split buffer can stay over the rule after diodes and jumpers (a met3 side-area
# ratio of 626 against 400 into a buf_8, run r21), so the buffers on the nets still over it take the
# largest size of their type, which changes no connection.
proc upsize_antenna_loads {report sizes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set upsized 0
    foreach name [antenna_report_nets $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {^(.*__buf)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} continue
            foreach larger [lsort -integer -decreasing $sizes] {
                if {$larger <= $size} break
                set target [$db findMaster ${family}_$larger]
                if {$target ne "NULL"} {
                    $inst swapMaster $target
                    incr upsized
                    break
                }
            }
        }
    }
    puts "$upsized buffers on nets over the antenna rule upsized"
    return $upsized
}
