proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
    puts "hold_buffers: FAIL: $message"
    exit 1
}

set database [setting HOLD_BUFFERS_DB build/backend/6_final.odb]
set records [setting HOLD_BUFFERS_RECORDS ""]
set timing_reports [setting HOLD_BUFFERS_TIMING build/signoff/azurite_bdm/timing]
set table [setting HOLD_BUFFERS_TABLE doc/hold_buffers.rst]
set limit_pct 8.0

# repair records
# each record holds, for every hold repair of its stage, a repair line with the number of cells that the
# repair inserted, followed by one line for each of them
if {![llength $records]} {
    fail "no hold repair record given"
}
set recorded [dict create]
foreach record $records {
    if {![file exists $record]} {
        fail "$record does not exist"
    }
    set handle [open $record r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] eq ""} {
        fail "$record is empty"
    }
    set stage ""
    set expected 0
    set line_number 0
    foreach line $lines {
        incr line_number
        if {[regexp {^repair (\S+) (\d+)( \S+)*$} $line -> next_stage count]} {
            if {$expected} {
                fail "$record line $line_number: $expected cells of the repair before it are not listed"
            }
            set stage $next_stage
            set expected $count
        } elseif {[regexp {^inserted (\S+) (\S+) (\S+)$} $line -> name master line_stage]
                && $line_stage eq $stage && $expected > 0} {
            if {[dict exists $recorded $name]} {
                fail "$record line $line_number lists $name a second time"
            }
            dict set recorded $name [list $master $stage]
            incr expected -1
        } else {
            fail "$record line $line_number cannot be parsed: $line"
        }
    }
    if {$expected} {
        fail "$record ends with $expected cells of its last repair not listed"
    }
}

# cells removed since their repair, with the stage's change list as the reason
set removed [dict create]
foreach record $records {
    set changes [string range $record 0 end-[string length _hold.txt]]_changes.txt
    if {![string match *_hold.txt $record] || ![file exists $changes]} continue
    set handle [open $changes r]
    set line_number 0
    foreach line [split [string trimright [read $handle] \n] \n] {
        incr line_number
        if {![regexp {^(added|removed|resized|moved) (\S+)$} $line -> kind name]} {
            fail "$changes line $line_number cannot be parsed: $line"
        }
        if {$kind eq "removed"} {
            dict set removed $name $changes
        }
    }
    close $handle
}

# worst hold slack of the sign-off run, by mode and corner
set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set worst [dict create]
foreach mode $modes {
    foreach corner $corners {
        set report $timing_reports/$mode/$corner/hold.rpt
        if {![file exists $report]} {
            fail "$report does not exist"
        }
        set handle [open $report r]
        set slacks {}
        foreach line [split [read $handle] \n] {
            if {[string first "slack (" $line] < 0} continue
            if {![regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
                fail "$report has a slack line that cannot be parsed: $line"
            }
            lappend slacks $slack
        }
        close $handle
        if {![llength $slacks]} {
            fail "$report holds no hold path"
        }
        dict set worst $mode $corner [tcl::mathfunc::min {*}$slacks]
    }
}

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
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
    fail "$database has no standard cells"
}

# recorded cells still in the database
set buffers {}
dict for {name entry} $recorded {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend buffers $inst
    } elseif {![dict exists $removed $name]} {
        fail "$name, inserted by hold repair in [lindex $entry 1], is missing from $database with no removal listed"
    }
}
puts "[dict size $recorded] cells recorded, [llength $buffers] of them in $database"

# registers and their functional clocks
# scan_clk reaches every register beside its functional clock, so it is left out of the comparison
set register_clocks [dict create]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    dict set clock_pins $name/[[$iterm getMTerm] getName] 1
    set clocks [expr {[dict exists $register_clocks $name] ? [dict get $register_clocks $name] : {}}]
    foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        if {$clock_name ne "scan_clk" && $clock_name ni $clocks} {
            lappend clocks $clock_name
        }
    }
    dict set register_clocks $name $clocks
}

proc is_register {inst} {
    return [dict exists $::register_clocks [$inst getName]]
}

proc passes_through {inst} {
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![info exists ::passing($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set ::passing($master) [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
    return $::passing($master)
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no signal input"
}

proc point_of_iterm {iterm} {
    return [list cell [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc point_of_sta_pin {pin} {
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin]]
    }
    return [point_of_iterm [sta::sta_to_db_pin $pin]]
}

# start and end points of the timed hold paths through a buffer
proc timed_points {buffer} {
    set name [$buffer getName]
    if {[info exists ::timed($name)]} {
        return $::timed($name)
    }
    set output ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [sta::find_pin $name/[[$iterm getMTerm] getName]]
        }
    }
    if {$output eq "" || $output eq "NULL"} {
        fail "the timer finds no output pin of $name"
    }
    set starts {}
    set ends {}
    foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1000 -endpoint_path_count 20] {
        lappend starts [point_of_sta_pin [get_property $path startpoint]]
        lappend ends [point_of_sta_pin [get_property $path endpoint]]
    }
    set ::timed($name) [list [lsort -unique $starts] [lsort -unique $ends]]
    return $::timed($name)
}

# start of the path, back through buffers and inverters
proc start_points {buffer} {
    set iterm [signal_input $buffer]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [list port [$bterm getName]]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[passes_through $inst]} {
            set iterm [signal_input $inst]
        } elseif {[[$inst getMaster] isBlock] || [is_register $inst]} {
            return [list [point_of_iterm $driver]]
        } else {
            return [lindex [timed_points $buffer] 0]
        }
    }
}

# ends of the path, forward through buffers and inverters
proc end_points {buffer} {
    set points {}
    set pending [list $buffer]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend points [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $::clock_pins [$load getName]/[[$iterm getMTerm] getName]]
                    || [$iterm getSigType] eq "CLOCK"} {
                lappend points [list clock {*}[lrange [point_of_iterm $iterm] 1 end]]
            } elseif {[passes_through $load]} {
                lappend pending $load
            } elseif {[[$load getMaster] isBlock] || [is_register $load]} {
                lappend points [point_of_iterm $iterm]
            } else {
                lappend points {*}[lindex [timed_points $buffer] 1]
            }
        }
    }
    return [lsort -unique $points]
}

proc point_clocks {point} {
    lassign $point kind name
    if {$kind eq "cell" && [dict exists $::register_clocks $name]} {
        return [dict get $::register_clocks $name]
    }
    return {}
}

proc is_macro_point {point} {
    lassign $point kind name
    return [expr {$kind eq "cell" && [[[$::block findInst $name] getMaster] isBlock]}]
}

# cause of one buffer, in order of precedence
# a buffer that reaches a clock pin is not on a data path, so it is left unclassed
proc cause {starts ends} {
    foreach point $ends {
        if {[lindex $point 0] eq "clock"} {
            return ""
        }
    }
    foreach point $ends {
        lassign $point kind name pin
        if {$kind eq "cell" && ($pin in {SCD SCE SI}
                || ($pin eq "D" && [string match *dlxtn* [[[$::block findInst $name] getMaster] getName]]))} {
            return scan
        }
        if {$kind eq "port" && [string match scan_out* $name]} {
            return scan
        }
    }
    foreach point $starts {
        lassign $point kind name
        if {$kind eq "port" && ([string match scan_in* $name] || $name in {scan_en scan_mode})} {
            return scan
        }
    }
    foreach point [concat $starts $ends] {
        if {[is_macro_point $point]} {
            return sram
        }
    }
    foreach point [concat $starts $ends] {
        lassign $point kind name
        if {($kind eq "port" && [string match fwd_* $name]) || "clk_fwd" in [point_clocks $point]} {
            return passthrough
        }
    }
    set pairs 0
    foreach start $starts {
        set start_clocks [point_clocks $start]
        foreach end $ends {
            set end_clocks [point_clocks $end]
            if {![llength $start_clocks] || ![llength $end_clocks]} continue
            incr pairs
            set shared 0
            foreach clock $start_clocks {
                if {$clock in $end_clocks} {
                    set shared 1
                }
            }
            if {!$shared} {
                return crossing
            }
        }
    }
    foreach point $ends {
        lassign $point kind name pin
        if {$kind eq "cell" && $pin in {RESET_B SET_B}} {
            return reset
        }
    }
    foreach point $starts {
        if {[lindex $point 0] eq "port"} {
            return input
        }
    }
    foreach point $ends {
        if {[lindex $point 0] eq "port"} {
            return output
        }
    }
    if {$pairs} {
        return domain
    }
    return ""
}

set causes {crossing sram scan passthrough reset input output domain}
set titles [dict create crossing "domain crossing" sram "SRAM pins" scan "scan" passthrough "pass-through" \
    reset "reset release" input "input ports" output "output ports" domain "register to register in one clock"]
foreach cause $causes {
    set buffer_count($cause) 0
    set buffer_area($cause) 0.0
}
set listing [setting HOLD_BUFFERS_LIST ""]
set classed {}
foreach buffer $buffers {
    if {[catch {list [start_points $buffer] [end_points $buffer]} points]} {
        fail "[$buffer getName] cannot be followed: $points"
    }
    lassign $points starts ends
    set chosen [cause $starts $ends]
    if {$chosen eq ""} {
        fail "[$buffer getName] cannot be classed, from {$starts} to {$ends}"
    }
    lappend classed [list [$buffer getName] $chosen [[$buffer getMaster] getName] $starts $ends]
    incr buffer_count($chosen)
    set buffer_area($chosen) [expr {$buffer_area($chosen) + [area $buffer]}]
}

# buffers one by one, with the points that class them
if {$listing ne ""} {
    set handle [open $listing w]
    foreach entry [lsort -index 0 $classed] {
        lassign $entry name chosen master starts ends
        puts $handle [join [list $name $chosen $master [join [lmap point $starts {join $point :}] ,] \
            [join [lmap point $ends {join $point :}] ,]] \t]
    }
    close $handle
    puts "wrote $listing"
}

# table
set all_count 0
set all_area 0.0
foreach cause $causes {
    incr all_count $buffer_count($cause)
    set all_area [expr {$all_area + $buffer_area($cause)}]
}
set share [expr {100.0 * $all_area / $cell_area}]

set rule "================================= ======= ========== ========"
set handle [open $table w]
puts $handle "Hold-fix buffers by cause"
puts $handle "========================="
puts $handle ""
puts $handle "This table is written by scripts/hold_buffers.tcl (\`\`make hold-buffers\`\`) from [file tail $database] and"
puts $handle "the hold repair records of its stages ([join [lmap record $records {file tail $record}] {, }])."
puts $handle "It is rewritten on every run, so it is not edited by hand."
puts $handle ""
puts $handle "Each buffer that hold repair inserted and that is still in the database is classed by the paths"
puts $handle "that it sits on. Its input is followed back through buffers and inverters to the start point, and its"
puts $handle "output forward to the end points. Where logic stands in the way, the start and end points of the"
puts $handle "timed hold paths through the buffer are taken instead. The first cause that applies, in the order"
puts $handle "of the table, is chosen. Scan comes first, so a chain hop between domains counts as scan."
puts $handle ""
puts $handle $rule
puts $handle [format "%-33s %7s %10s %8s" cause buffers "area um2" "% cells"]
puts $handle $rule
foreach cause {scan sram passthrough crossing reset input output domain} {
    puts $handle [format "%-33s %7d %10.1f %8.3f" [dict get $titles $cause] $buffer_count($cause) $buffer_area($cause) \
        [expr {100.0 * $buffer_area($cause) / $cell_area}]]
}
puts $handle $rule
puts $handle [format "%-33s %7d %10.1f %8.3f" total $all_count $all_area $share]
puts $handle $rule
puts $handle ""
puts $handle [format "The standard-cell area is %.1f um2, and the limit is %.1f%% of it." $cell_area $limit_pct]
puts $handle ""
puts $handle "The worst hold slack is read from the sign-off run's hold reports."
puts $handle ""
puts $handle "====== ============== =========="
puts $handle "mode   corner         slack ns"
puts $handle "====== ============== =========="
set negative {}
foreach mode $modes {
    foreach corner $corners {
        set slack [dict get $worst $mode $corner]
        puts $handle [format "%-6s %-14s %10.4f" $mode $corner $slack]
        if {$slack < 0.0} {
            lappend negative "$mode $corner $slack ns"
        }
    }
}
puts $handle "====== ============== =========="
close $handle

set handle [open $table r]
puts [read $handle]
close $handle
puts "wrote $table"

if {$share > $limit_pct} {
    fail [format "hold buffers take %.3f%% of the standard-cell area, over %.1f%%" $share $limit_pct]
}
if {[llength $negative]} {
    fail "hold slack is negative at [join $negative {, }]"
}
puts "hold_buffers: PASS"
