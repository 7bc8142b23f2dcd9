set limit_pct 8.0
set database [expr {[info exists ::env(HOLD_BUFFERS_DB)] ? $::env(HOLD_BUFFERS_DB) : "build/backend/6_final.odb"}]
set causes {crossing sram scan passthrough other}
set titles [dict create crossing "domain crossing" sram "SRAM pins" scan "scan" passthrough "pass-through" \
    other "within a domain or from a port"]

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# loads reached through chains of hold buffers
proc served_pins {inst} {
    set pins {}
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
        return {}
    }
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend pins {*}[served_pins $load]
        } else {
            lappend pins [list iterm $iterm]
        }
    }
    foreach bterm [$output getBTerms] {
        lappend pins [list port [$bterm getName]]
    }
    return $pins
}

# cause of one load pin, in order of precedence
proc cause {pin} {
    lassign $pin kind object
    if {$kind eq "port"} {
        if {[string match fwd_out* $object]} {
            return passthrough
        }
        if {[string match scan_out* $object]} {
            return scan
        }
        return other
    }
    set inst [$object getInst]
    set name [$inst getName]
    set pin_name [[$object getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[string match u_fwd_passthrough/* $name]} {
        return passthrough
    }
    if {$pin_name eq "SCD" || [string match *lockup* $name]} {
        return scan
    }
    set full_name "$name/$pin_name"
    foreach corner {fast slow} {
        set ends [find_timing_paths -corner $corner -path_delay min -to [get_pins $full_name] -sort_by_slack]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            set launch [get_property $end startpoint_clock]
            set capture [get_property $end endpoint_clock]
            if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
                return crossing
            }
            return other
        }
    }
    return other
}

# standard-cell area, without fill, taps and macros
set cell_area 0.0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + [area $inst]}]
    }
}
if {$cell_area <= 0.0} {
    error "$database has no standard cells"
}

# each hold buffer goes to the first cause, in the order of the table, among the pins that it serves
foreach cause $causes {
    set count($cause) 0
    set total($cause) 0.0
}
set precedence {passthrough sram scan crossing other}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set found {}
    foreach pin [served_pins $inst] {
        lappend found [cause $pin]
    }
    set chosen other
    foreach cause $precedence {
        if {$cause in $found} {
            set chosen $cause
            break
        }
    }
    incr count($chosen)
    set total($chosen) [expr {$total($chosen) + [area $inst]}]
}

puts [format "%-32s %8s %12s %8s" cause buffers "area (um2)" "% cells"]
set all_count 0
set all_area 0.0
foreach cause $causes {
    puts [format "%-32s %8d %12.1f %8.2f" [dict get $titles $cause] $count($cause) $total($cause) \
        [expr {100.0 * $total($cause) / $cell_area}]]
    incr all_count $count($cause)
    set all_area [expr {$all_area + $total($cause)}]
}
set share [expr {100.0 * $all_area / $cell_area}]
puts [format "%-32s %8d %12.1f %8.2f" total $all_count $all_area $share]
puts [format "standard-cell area %.1f um2, limit %.1f%%" $cell_area $limit_pct]
if {$share > $limit_pct} {
    puts "hold_buffers: FAIL"
    exit 1
}
puts "hold_buffers: PASS"
