set views [expr {[info exists ::env(CHECK_VIEWS_DIR)] ? $::env(CHECK_VIEWS_DIR) : "build/handoff"}]
set database [expr {[info exists ::env(CHECK_VIEWS_DB)] ? $::env(CHECK_VIEWS_DB) : "build/backend/6_final.odb"}]
set design azurite_bdm
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set corner_conditions {ss_100C_1v60 {1.60 100} tt_025C_1v80 {1.80 25} ff_n40C_1v95 {1.95 -40}}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# every file of the hand-off
set files [list $views/$design.lef $views/$design.v $views/${design}_func.sdc $views/${design}_shift.sdc]
foreach corner $corners {
    lappend files $views/${design}_$corner.lib $views/${design}_$corner.spef
}
foreach path $files {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}
if {[llength $failures]} {
    puts "check_views: FAIL, [llength $failures] problems"
    exit 1
}

# netlist ports
# the port declarations run from the module header to the first blank line
proc netlist_ports {path design} {
    set handle [open $path]
    set ports [dict create]
    set header {}
    set number 0
    set state header
    while {[gets $handle line] >= 0} {
        incr number
        if {$state eq "header"} {
            if {$number == 1 && [regexp "^module $design \\((\\w+),\$" $line -> name]} {
                lappend header $name
            } elseif {[regexp {^\s+(\w+),$} $line -> name]} {
                lappend header $name
            } elseif {[regexp {^\s+(\w+)\);$} $line -> name]} {
                lappend header $name
                set state declarations
            } else {
                error "$path line $number is not part of a module header: $line"
            }
        } elseif {$line eq ""} {
            break
        } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction msb lsb name]} {
            if {$name ni $header} {
                error "$path line $number declares $name, which the module header does not list"
            }
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } else {
            error "$path line $number is not a port declaration: $line"
        }
    }
    close $handle
    if {$state ne "declarations"} {
        error "$path has no module header for $design"
    }
    return $ports
}

# liberty
# returns the library's attributes, the pins with their directions, the supply pins and the timing
# arcs. A line that none of the statement forms matches is an error.
proc liberty_view {path} {
    set handle [open $path]
    set stack {}
    set library [dict create]
    set pins [dict create]
    set supplies [dict create]
    set pin_capacitance 0.0
    set arcs {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^\s*$} $line]} continue
        set context [lindex $stack end]
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
            lappend stack [list $group $argument]
            switch $group {
                library {dict set library name $argument}
                cell {dict set library cell $argument}
                timing {set arc [dict create pin [lindex $stack end-1 1] capacitance $pin_capacitance]}
            }
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $stack]} {
                error "$path line $number closes a group that was never opened"
            }
            if {[lindex $context 0] eq "timing"} {
                lappend arcs $arc
            }
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\s*(\w+)\s*:\s*("[^"]*"|[^;"\s]+)\s*;\s*$} $line -> name value]} {
            set value [string trim $value \"]
            switch [lindex $context 0] {
                library {dict set library $name $value}
                pin - bus {
                    if {$name eq "direction"} {
                        dict set pins [lindex $context 1] $value
                    } elseif {$name eq "capacitance"} {
                        set pin_capacitance $value
                    }
                }
                pg_pin {
                    if {$name eq "pg_type"} {
                        dict set supplies [lindex $context 1] $value
                    }
                }
                timing {dict set arc $name $value}
            }
        } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name value]} {
            set numbers [split [string map {\" "" " " ""} $value] ,]
            if {[lindex $stack end-1 0] eq "timing"} {
                dict set arc [lindex $context 0] $name $numbers
            } elseif {[lindex $context 0] eq "library" && $name eq "voltage_map"} {
                dict set library voltage [lindex $numbers 0] [lindex $numbers 1]
            }
        } else {
            error "$path line $number is not a Liberty statement: $line"
        }
    }
    close $handle
    if {[llength $stack]} {
        error "$path ends inside the group [lindex $stack end 0]"
    }
    # bus groups carry their members as pins, so the bus name itself is dropped
    foreach name [dict keys $pins] {
        if {[dict exists $pins "$name\[0\]"]} {
            dict unset pins $name
        }
    }
    return [list $library $pins $supplies $arcs]
}

# lef
proc lef_view {path} {
    set handle [open $path]
    set macro ""
    set size {}
    set pins [dict create]
    set obstructions [dict create]
    set owner ""
    set layer ""
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|DATABASE MICRONS \d+|CLASS BLOCK|FOREIGN \S+ \S+ \S+|ORIGIN \S+ \S+|SYMMETRY[^;]*) ;$} $line]} {
        } elseif {$line in {UNITS PORT "END UNITS" "END LIBRARY" END}} {
            if {$line eq "END"} {
                set owner [expr {$owner eq "OBS" ? "" : $owner}]
            }
        } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
        } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PIN (\S+)$} $line -> owner]} {
            dict set pins $owner [dict create direction "" use "" shapes {}]
        } elseif {[regexp {^DIRECTION (\w+) ;$} $line -> value]} {
            dict set pins $owner direction $value
        } elseif {[regexp {^USE (\w+) ;$} $line -> value]} {
            dict set pins $owner use $value
        } elseif {[regexp {^SHAPE (\w+) ;$} $line]} {
        } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
        } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;$} $line -> x0 y0 x1 y1]} {
            if {$owner eq "OBS"} {
                dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
            } elseif {$owner ne ""} {
                dict with pins $owner {
                    lappend shapes [list $layer $x0 $y0 $x1 $y1]
                }
            } else {
                error "$path line $number has a rectangle outside a pin or obstruction"
            }
        } elseif {$line eq "OBS"} {
            set owner OBS
        } elseif {[regexp {^END (\S+)$} $line -> name]} {
            if {$name ne $owner && $name ne $macro} {
                error "$path line $number ends $name inside $owner"
            }
            set owner ""
        } else {
            error "$path line $number is not a LEF statement: $line"
        }
    }
    close $handle
    return [list $macro $size $pins $obstructions]
}

# linear interpolation in a one-dimensional table, held flat beyond its ends
proc table_value {index values x} {
    if {$x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1} {
            set x0 [lindex $index $i-1]
            set v0 [lindex $values $i-1]
            set v1 [lindex $values $i]
            return [expr {$v0 + ($v1 - $v0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# the larger of an arc's rise and fall constraints, of those that it has
proc constraint {arc} {
    set values {}
    foreach table {rise_constraint fall_constraint} {
        if {[dict exists $arc $table values]} {
            lappend values [lindex [dict get $arc $table values] 0]
        }
    }
    if {![llength $values]} {
        error "a [dict get $arc timing_type] arc of [dict get $arc pin] has no constraint table"
    }
    return [tcl::mathfunc::max {*}$values]
}

# one corner's arcs against the block's own timing, in a session of its own
# the models hold the block's own delays, without the derates and uncertainty that chip timing adds, so the
# block is timed the same way: functional mode, no input drivers, every port's delay at 0 ns against the
# clock that its arcs name, on that corner's parasitics
if {[info exists ::env(CHECK_VIEWS_CORNER)]} {
    set corner $::env(CHECK_VIEWS_CORNER)
    lassign [liberty_view $views/${design}_$corner.lib] library pins supplies arcs
    read_db $database
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_VIEWS_SDC)
    set_propagated_clock [all_clocks]
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    foreach arc $arcs {
        if {[dict get $arc timing_type] in {setup_rising hold_rising}} {
            set_input_delay 0 -clock [dict get $arc related_pin] [get_ports [dict get $arc pin]]
        }
    }
    sta::worst_slack_cmd max

    # the output tables are read at the SDC's 20 fF load plus the pin's own capacitance, which stands for
    # the block's output net and which chip timing adds to the net's load. Lumping that net into one
    # capacitance puts up to 0.19 ns between the model and the routed net at ss (run r07), so the tolerance
    # is 0.25 ns or 5%, far below the difference between two corners.
    set load_pf 0.020
    set tolerance_ns 0.25
    set tolerance_fraction 0.05
    set compared 0
    set mismatches 0
    set worst [dict create setup_rising 0.0 hold_rising 0.0 rising_edge 0.0]
    foreach arc $arcs {
        set port [dict get $arc pin]
        set type [dict get $arc timing_type]
        if {$type ni {setup_rising hold_rising rising_edge}} continue
        set pin [sta::get_port_pin [get_ports $port]]
        set period [get_property [get_clocks [dict get $arc related_pin]] period]
        switch $type {
            setup_rising {
                set pairs [list [list [constraint $arc] [expr {$period - [get_property $pin slack_max]}]]]
            }
            hold_rising {
                set pairs [list [list [constraint $arc] [expr {-[get_property $pin slack_min]}]]]
            }
            rising_edge {
                set vertex [lindex [$pin vertices] 0]
                set pairs {}
                foreach {table edge} {cell_rise rise cell_fall fall} {
                    set load [expr {$load_pf + [dict get $arc capacitance]}]
                    set model [table_value [dict get $arc $table index_1] [dict get $arc $table values] $load]
                    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
                    if {$path eq "NULL"} {
                        puts "FAIL $corner: $port has a clock-to-output arc in the Liberty but no path in the block"
                        incr mismatches
                        continue
                    }
                    lappend pairs [list $model [sta::time_sta_ui [$path arrival]]]
                }
            }
            default continue
        }
        foreach pair $pairs {
            lassign $pair model block_value
            set difference [expr {abs($model - $block_value)}]
            dict set worst $type [expr {max([dict get $worst $type], $difference)}]
            incr compared
            if {$difference > max($tolerance_ns, $tolerance_fraction * abs($block_value))} {
                puts [format "FAIL %s: %s %s to %s is %.3f ns in the Liberty and %.3f ns in the block" \
                    $corner $port $type [dict get $arc related_pin] $model $block_value]
                incr mismatches
            }
        }
    }
    puts [format "check_views %s: %d arcs compared, largest difference %.3f ns in setup, %.3f ns in hold,\
        %.3f ns in clock to output, %d beyond the tolerance" $corner $compared [dict get $worst setup_rising] \
        [dict get $worst hold_rising] [dict get $worst rising_edge] $mismatches]
    exit [expr {$mismatches > 0 || $compared == 0}]
}

set netlist [netlist_ports $views/$design.v $design]
puts "netlist $views/$design.v: [dict size $netlist] ports"

# liberty pins against the netlist, each corner
foreach corner $corners {
    set path $views/${design}_$corner.lib
    if {[catch {liberty_view $path} view]} {
        fail $view
        continue
    }
    lassign $view library pins supplies arcs
    set liberty($corner) $arcs
    lassign [dict get $corner_conditions $corner] volts degrees
    foreach attribute {name cell nom_voltage nom_temperature} {
        if {![dict exists $library $attribute]} {
            dict set library $attribute none
        }
    }
    if {[dict get $library name] ne "${design}_$corner" || [dict get $library cell] ne $design} {
        fail "$path holds library [dict get $library name] and cell [dict get $library cell]"
    }
    if {[dict get $library nom_voltage] != $volts || [dict get $library nom_temperature] != $degrees} {
        fail "$path is characterised at [dict get $library nom_voltage] V and [dict get $library nom_temperature] C, not at $corner"
    }
    foreach {supply type level} [list VDD primary_power $volts VSS primary_ground 0.0] {
        if {![dict exists $supplies $supply] || [dict get $supplies $supply] ne $type
                || ![dict exists $library voltage $supply] || [dict get $library voltage $supply] != $level} {
            fail "$path lacks the supply pin $supply ($type at $level V)"
        }
    }
    set mismatches 0
    dict for {port direction} $netlist {
        if {![dict exists $pins $port]} {
            fail "$path lacks the port $port"
            incr mismatches
        } elseif {[dict get $pins $port] ne $direction} {
            fail "$path gives $port the direction [dict get $pins $port], the netlist $direction"
            incr mismatches
        }
    }
    dict for {pin direction} $pins {
        if {![dict exists $netlist $pin]} {
            fail "$path has the pin $pin, which the netlist lacks"
            incr mismatches
        }
    }
    puts "liberty $path: [dict size $pins] pins, [llength $arcs] arcs, $mismatches differ from the netlist"
}

# lef pins, sides and layers
# west samples and fwd_in, east symbols and fwd_out, north descriptors, apb, clocks and resets, south scan
set sides {
    west {smp_valid smp_sync smp_data* fwd_in*}
    east {sym_valid sym_ready sym_data* fwd_out*}
    north {desc_* apb_* clk_* scan_clk rst_*}
    south {scan_mode scan_en scan_in* scan_out*}
}
set side_layers {west met3 east met3 north met2 south met2}
proc expected_side {port} {
    foreach {side patterns} $::sides {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $side
            }
        }
    }
    return ""
}

set path $views/$design.lef
if {[catch {lef_view $path} view]} {
    fail $view
    set view {}
}
if {[llength $view]} {
    lassign $view macro size pins obstructions
    lassign $size width height
    read_db $database
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]
    if {$macro ne $design || abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fail "$path holds macro $macro of $width x $height um, the database $design of $die_width x $die_height um"
    }
    set centre [dict create]
    set placed 0
    dict for {port direction} $netlist {
        if {![dict exists $pins $port]} {
            fail "$path lacks the port $port"
            continue
        }
        set pin [dict get $pins $port]
        if {[string tolower [dict get $pin direction]] ne $direction || [dict get $pin use] ne "SIGNAL"} {
            fail "$path gives $port the direction [dict get $pin direction] and use [dict get $pin use]"
        }
        set expected [expected_side $port]
        foreach shape [dict get $pin shapes] {
            lassign $shape layer x0 y0 x1 y1
            set found {}
            if {$x0 <= 0.0} {lappend found west}
            if {$x1 >= $width} {lappend found east}
            if {$y0 <= 0.0} {lappend found south}
            if {$y1 >= $height} {lappend found north}
            if {$found ne [list $expected] || $layer ne [dict get $side_layers $expected]} {
                fail "$port stands on [expr {[llength $found] ? $found : "no edge"}] in $layer, not on the $expected edge in [dict get $side_layers $expected]"
            }
            dict set centre $port [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
        if {![llength [dict get $pin shapes]]} {
            fail "$port has no shape in $path"
        }
        incr placed
    }
    dict for {pin record} $pins {
        if {![dict exists $netlist $pin] && [dict get $record use] ni {POWER GROUND}} {
            fail "$path has the pin $pin, which the netlist lacks"
        }
    }

    # order along the edges
    # fwd_in and fwd_out at the north ends of the west and east edges, the clock and reset pins at the
    # centre of the north edge between the descriptor and apb ports, the scan ports at the centre of
    # the south edge, each centre within 5% of the edge's length
    proc coordinates {centre patterns axis} {
        set values {}
        dict for {port point} $centre {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    lappend values [lindex $point $axis]
                    break
                }
            }
        }
        if {![llength $values]} {
            return {0 0}
        }
        return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    foreach {upper lower} {{fwd_in*} {smp_*} {fwd_out*} {sym_*}} {
        if {[lindex [coordinates $centre $upper 1] 0] <= [lindex [coordinates $centre $lower 1] 1]} {
            fail "$upper pins do not all lie north of the $lower pins"
        }
    }
    set clocks [coordinates $centre {clk_* scan_clk rst_* apb_presetn} 0]
    if {[lindex [coordinates $centre {desc_*} 0] 1] >= [lindex $clocks 0]
            || [lindex [coordinates $centre {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*
                apb_prdata* apb_pready apb_pslverr} 0] 0] <= [lindex $clocks 1]} {
        fail "the clock and reset pins do not lie between the descriptor and apb ports"
    }
    foreach {patterns span} [list {clk_* scan_clk rst_* apb_presetn} $clocks {scan_mode scan_en scan_in* scan_out*} \
            [coordinates $centre {scan_mode scan_en scan_in* scan_out*} 0]] {
        if {abs([lindex $span 0] - $width / 2.0) > 0.05 * $width || abs([lindex $span 1] - $width / 2.0) > 0.05 * $width} {
            fail "$patterns span [lindex $span 0] to [lindex $span 1] um, away from the edge's centre at [expr {$width / 2.0}] um"
        }
    }
    puts "lef $path: $placed signal pins checked for side, layer and order"

    # supply pins and obstructions
    # VDD and VSS are the met5 straps across the block, met1 to met4 are covered whole, and met5 is
    # covered between the straps
    set straps {}
    foreach {supply use} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $supply] || [dict get $pins $supply use] ne $use} {
            fail "$path has no $use pin $supply"
            continue
        }
        set count 0
        foreach shape [dict get $pins $supply shapes] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer eq "met5" && $x0 <= 0.0 && $x1 >= $width} {
                lappend straps [list $y0 $y1]
                incr count
            }
        }
        if {!$count} {
            fail "$supply has no met5 strap across the block"
        }
        puts "lef $path: $supply has $count met5 straps across the block"
    }
    foreach layer {met1 met2 met3 met4} {
        set covered 0
        if {[dict exists $obstructions $layer]} {
            foreach box [dict get $obstructions $layer] {
                lassign $box x0 y0 x1 y1
                if {$x0 <= 0.0 && $y0 <= 0.0 && $x1 >= $width && $y1 >= $height} {
                    set covered 1
                }
            }
        }
        if {!$covered} {
            fail "$path does not obstruct the whole of $layer"
        }
    }
    set bands $straps
    if {[dict exists $obstructions met5]} {
        foreach box [dict get $obstructions met5] {
            lassign $box x0 y0 x1 y1
            if {$x0 > 0.0 || $x1 < $width} {
                fail "a met5 obstruction at y $y0 to $y1 um does not cross the block"
            }
            lappend bands [list $y0 $y1]
        }
    }
    set reached 0.0
    foreach band [lsort -real -index 0 [lsort -unique $bands]] {
        lassign $band low high
        if {$low > $reached + 0.0005} {
            fail "met5 from y $reached to $low um is neither a supply pin nor obstructed"
        } elseif {$low < $reached - 0.0005} {
            fail "met5 at y $low um is both obstructed and a supply pin, or obstructed twice"
        }
        set reached [expr {max($reached, $high)}]
    }
    if {$reached < $height - 0.0005} {
        fail "met5 above y $reached um is neither a supply pin nor obstructed"
    }
}

# arcs against the block's own timing, one session for each corner
# the port delays, the drivers and the bounds from reset and scan ports are left out of the functional
# constraints, since the model times those ports against their registers as it does every other input,
# and each session sets its own port delays
set sdc_lines [lsearch -all -inline -not -regexp [split [read_file flow/sdc/func.sdc] \n] \
    {^\s*(set_driving_cell|set_input_delay|set_output_delay)\y|^\s*(set_max_delay|set_false_path)\y.*-from \[get_ports}]
set undriven_sdc $views/check_views_func_undriven.sdc
set handle [open $undriven_sdc w]
puts $handle [join $sdc_lines \n]
close $handle
set threads [expr {[info exists ::env(CHECK_VIEWS_THREADS)] ? $::env(CHECK_VIEWS_THREADS) : 1}]
foreach corner $corners {
    set ::env(CHECK_VIEWS_CORNER) $corner
    set ::env(CHECK_VIEWS_SDC) $undriven_sdc
    set status [catch {exec -ignorestderr openroad -no_init -exit -threads $threads [info script] 2>@1} output]
    set lines [regexp -all -inline -line {^(?:FAIL|check_views) .*$} $output]
    puts [join $lines \n]
    if {![regexp -line "^check_views $corner: (\\d+) arcs compared" $output -> compared] || $compared == 0} {
        fail "the timing session at $corner compared no arc\n[string range $output end-2000 end]"
    } elseif {$status} {
        fail "arcs at $corner differ from the block's timing"
    }
}
unset ::env(CHECK_VIEWS_CORNER)

if {[llength $failures]} {
    puts "check_views: FAIL, [llength $failures] problems"
    exit 1
}
puts "check_views: PASS"
