source flow/scripts/load.tcl
load_stage $::env(SCAN_INPUT)

set block [ord::get_db_block]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]

proc middle {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_point {port} {
    return [middle [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock domains
# a flop belongs to the functional clock at the clock mux that its clock net traces back to, through
# clock gates and buffers
proc clock_domain {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        error "[$inst getName] has no rising-edge clock pin"
    }
    set net [$clock_pin getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock of [$inst getName] ends at [$net getName] without a clock mux"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[$cell findITerm A0] ne "NULL"} {
            return [[[$cell findITerm A0] getNet] getName]
        } elseif {[$cell findITerm GCLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "clock of [$inst getName] passes $master [$cell getName]"
        }
    }
}

# scan flops
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend scan_flops $inst
    }
}
set domains {}
foreach inst $scan_flops {
    dict lappend domains [clock_domain $inst] $inst
}
foreach clock [dict keys $domains] {
    puts [format "domain %-8s %5d scan flops" $clock [llength [dict get $domains $clock]]]
}

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_connected 0
set enable_floating 0
set enable_moved 0
foreach inst $scan_flops {
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq $scan_enable} {
        incr enable_connected
        continue
    }
    if {$net eq "NULL"} {
        incr enable_floating
    } else {
        incr enable_moved
        $pin disconnect
    }
    $pin connect $scan_enable
}
puts "SCE before stitching: $enable_connected on scan_en, $enable_floating open, $enable_moved on another net"

# scan outputs
# synthesis drives the tied-off outputs from a tie cell through buffers, which are removed here
set removed 0
set ties {}
for {set i 0} {$i < $chain_count} {incr i} {
    set port [$block findBTerm "scan_out\[$i\]"]
    set net [$port getNet]
    $port disconnect
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        incr removed
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
        set net $input
        set driver [$net getFirstOutput]
    }
    if {$driver ne "NULL" && ![regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$i\] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    if {$driver ne "NULL"} {
        lappend ties [$driver getInst]
    }
}
foreach inst [lsort -unique $ties] {
    set nets {}
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            lappend nets $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set used 1
            }
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "removed $removed tie and buffer cells from the scan outputs"

# chain order
# domains follow one another, and each domain is a serpentine over vertical strips from west to
# east. The strip width makes a strip's vertical run and the step across cost about the same,
# sqrt(3 x area per flop). Each domain runs in the direction that starts nearest the end of the last.
set domain_order {clk_fwd clk_apb clk_smp clk_core}
foreach clock [dict keys $domains] {
    if {$clock ni $domain_order} {
        error "domain $clock has no place in the chain order"
    }
}
set last_point [pin_point {scan_in[0]}]
set order {}
foreach clock $domain_order {
    if {![dict exists $domains $clock]} continue
    set flops [dict get $domains $clock]
    set points [lmap inst $flops {middle [$inst getBBox]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set area [expr {([tcl::mathfunc::max {*}$xs] - $x_min) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set strip_width [expr {max(sqrt(3.0 * $area / [llength $flops]), 5.0)}]
    set keyed {}
    foreach inst $flops point $points {
        lassign $point x y
        set strip [expr {int(($x - $x_min) / $strip_width)}]
        lappend keyed [list $inst $strip [expr {$strip % 2 ? -$y : $y}] $point]
    }
    set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    if {[distance $last_point [lindex $keyed end 3]] < [distance $last_point [lindex $keyed 0 3]]} {
        set keyed [lreverse $keyed]
    }
    foreach item $keyed {
        lappend order [list [lindex $item 0] $clock]
    }
    set last_point [lindex $keyed end 3]
    puts [format "domain %-8s strip width %.1f um" $clock $strip_width]
}

# lockup latch placement
# a latch goes into the row of its launching flop, just east of it and on the site grid; detailed
# placement then removes any overlap
proc place_beside {inst reference} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set box [$reference getBBox]
    set x [expr {[$box xMax] - [$core xMin]}]
    set x [expr {[$core xMin] + ($x + $site_width - 1) / $site_width * $site_width}]
    set x [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {[$core yMin] + round(double([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
    set orient R0
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            set orient [$row getOrient]
            break
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitching
# chains take equal shares of the order, the first ones one flop more. At a change of domain the
# path passes a latch on the launching flop's clock, which is transparent while that clock is low,
# so the capturing flop takes the value of the launching edge even when its clock arrives late.
set chain_file [file rootname $::env(SCAN_OUTPUT)]_chains.tsv
set channel [open $chain_file w]
puts $channel "chain\tposition\tkind\tinstance\tclock"
set total [llength $order]
set start 0
set lockups 0
set data_open 0
set data_looped 0
set data_other 0
for {set i 0} {$i < $chain_count} {incr i} {
    set length [expr {$total / $chain_count + ($i < $total % $chain_count)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    set scan_in [[$block findBTerm "scan_in\[$i\]"] getNet]
    set previous_net $scan_in
    set previous_inst NULL
    set previous_clock ""
    set previous_point [pin_point "scan_in\[$i\]"]
    set wire 0.0
    set position 0
    set chain_lockups 0
    foreach item $chain {
        lassign $item inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_chain${i}_lockup${chain_lockups}"]
            set lockup_net [odb::dbNet_create $block "scan_chain${i}_lockup${chain_lockups}_q"]
            [$lockup findITerm D] connect $previous_net
            [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$lockup findITerm Q] connect $lockup_net
            place_beside $lockup $previous_inst
            puts $channel "$i\t$position\tlockup\t[$lockup getName]\t$previous_clock"
            incr position
            incr chain_lockups
            set previous_net $lockup_net
        }
        set data_pin [$inst findITerm SCD]
        set output [$inst findITerm Q]
        if {[$data_pin getNet] eq "NULL"} {
            incr data_open
        } elseif {[$data_pin getNet] eq [$output getNet]} {
            incr data_looped
            $data_pin disconnect
        } else {
            incr data_other
            $data_pin disconnect
        }
        $data_pin connect $previous_net
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        puts $channel "$i\t$position\tflop\t[$inst getName]\t$clock"
        incr position
        set point [middle [$inst getBBox]]
        set wire [expr {$wire + [distance $previous_point $point]}]
        set previous_point $point
        set previous_net [$output getNet]
        set previous_inst $inst
        set previous_clock $clock
    }

    # chain end
    # the port moves onto the last flop's output net, since that net also carries the flop's own loads
    set scan_out [$block findBTerm "scan_out\[$i\]"]
    $scan_out connect $previous_net
    set wire [expr {$wire + [distance $previous_point [pin_point "scan_out\[$i\]"]]}]
    if {[string match *stage1_q* [$previous_inst getName]]} {
        error "chain $i ends on the synchronizer first stage [$previous_inst getName]"
    }

    set clocks {}
    foreach item $chain {
        if {[lindex $item 1] ni $clocks} {
            lappend clocks [lindex $item 1]
        }
    }
    puts [format "chain %d: %5d flops, %d lockup latches, %6.0f um of scan wire, clocks %s" \
        $i $length $chain_lockups $wire [join $clocks ,]]
    incr lockups $chain_lockups
}
close $channel
puts "SCD before stitching: $data_open open, $data_looped on the flop's own output, $data_other on another net"
puts "[llength $scan_flops] scan flops on $chain_count chains, $lockups lockup latches, order in $chain_file"

global_connect
save_stage $::env(SCAN_OUTPUT)
