set corner $::env(VIEWS_CORNER)
set input [expr {[info exists ::env(VIEWS_INPUT)] ? $::env(VIEWS_INPUT) : "build/backend/6_final.odb"}]
set output [expr {[info exists ::env(VIEWS_OUTPUT)] ? $::env(VIEWS_OUTPUT) : "build/handoff"}]
set main_corner ss_100C_1v60
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
file mkdir $output

# one corner in this session
# with several corners loaded, write_timing_model gives the fast view the slow corner's clock-to-output
read_db $input
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
set block [ord::get_db_block]
set design [$block getName]

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef $output/${design}_$corner.spef
if {[info exists ::env(VIEWS_MODE)]} {
    read_spef $spef
} elseif {$routed} {
    set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
    write_spef $spef
    read_spef $spef
} else {
    puts "$input has no signal wires, so its parasitics are estimated from placement"
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
}
set ::clock_tree_built 1

# one mode's constraints as written for this netlist
if {[info exists ::env(VIEWS_MODE)]} {
    read_sdc flow/sdc/$::env(VIEWS_MODE).sdc
    write_sdc -no_timestamp $output/${design}_$::env(VIEWS_MODE).sdc
    exit
}

# corner-independent views, once
if {$corner eq $main_corner} {
    write_abstract_lef -bloat_occupied_layers $output/$design.lef
    write_verilog $output/$design.v

    # met5 obstruction
    # write_abstract_lef covers the whole of met5, over the grid's pins as well. met5 holds only the
    # straps and their metal fill, so the obstruction is rewritten as the gaps between the straps, which
    # leaves every strap open as a pin and keeps chip wiring off the fill.
    set die [$block getDieArea]
    set bands {}
    set full_bands {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} continue
                lappend bands [list [$box yMin] [$box yMax]]
                if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
                    lappend full_bands [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set merged {}
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
            lappend merged [list $low $high]
        }
    }
    foreach band $merged {
        if {[lsearch -exact $full_bands $band] < 0} {
            error "met5 supply pin band [lmap y $band {ord::dbu_to_microns $y}] um does not cross the block"
        }
    }
    set x0 [ord::dbu_to_microns [$die xMin]]
    set x1 [ord::dbu_to_microns [$die xMax]]
    set rects {}
    set bottom [$die yMin]
    foreach band [concat $merged [list [list [$die yMax] [$die yMax]]]] {
        lassign $band low high
        if {$low > $bottom} {
            lappend rects "     RECT  $x0 [ord::dbu_to_microns $bottom] $x1 [ord::dbu_to_microns $low] ;"
        }
        set bottom $high
    }
    set handle [open $output/$design.lef]
    set lef [read $handle]
    close $handle
    set replaced [regsub {(\n  OBS\n(?:    LAYER [^\n]*\n(?:     RECT [^\n]*\n)+)*    LAYER met5 ;\n)(?:     RECT [^\n]*\n)+} \
        $lef "\\1[join $rects \n]\n" lef]
    if {$replaced != 1} {
        error "$output/$design.lef has no met5 obstruction to rewrite"
    }
    set handle [open $output/$design.lef w]
    puts -nonewline $handle $lef
    close $handle
    puts "met5 obstruction of $output/$design.lef in [llength $rects] pieces between [llength $merged] straps"
}

# timing view
# set_driving_cell cannot be undone in a session, and write_timing_model adds the clock port's driver to
# every arc, so the view is written from a copy of the functional constraints without the drivers
set view_sdc $output/work/func_undriven_$corner.sdc
file mkdir [file dirname $view_sdc]
set handle [open flow/sdc/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell\y}]
close $handle
set handle [open $view_sdc w]
puts $handle [join $lines \n]
close $handle
read_sdc $view_sdc
set liberty $output/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# liberty repairs
# the writer ends the cell's area attribute without a semicolon, which strict Liberty readers reject,
# and gives the supplies as signal inputs, so they are rewritten as pg_pin groups with a voltage map at
# the corner's supply, as in the kit's cell libraries
set handle [open $liberty]
set text [read $handle]
close $handle
regsub -line {^(\s*area : [0-9.]+) *$} $text {\1;} text
regexp {_(\d)v(\d+)$} $corner -> volts hundredths
set voltage_map {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set supply [$bterm getName]
    set level [expr {$type eq "POWER" ? "$volts.$hundredths" : "0.00"}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_map "  voltage_map ($supply, $level);\n"
    set pg_pin "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }\n"
    if {[regsub "\n    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n" \
            $text "\n$pg_pin" text] != 1} {
        error "$liberty has no signal pin $supply to rewrite as a supply"
    }
}
if {[regsub -line {^(\s*nom_voltage\s*:[^\n]*;)$} $text "\\1\n$voltage_map" text] != 1} {
    error "$liberty has no nom_voltage to place the voltage map after"
}
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle

# read back
# the session already holds the library that write_timing_model built, so the cell read from the file
# is found by its file name
set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
read_liberty $liberty
set cell [lindex [lsearch -inline -exact -index 1 [lmap found [get_lib_cells */$design] {list $found [get_property $found filename]}] $liberty] 0]
if {$cell eq ""} {
    error "$liberty holds no cell $design"
}
set pins [lmap pin [get_lib_pins -of_objects $cell] {expr {[$pin is_bus] ? [continue] : [get_name $pin]}}]
set arcs [llength [$cell timing_arc_sets]]
puts "view $liberty: cell [get_name $cell], [llength $pins] pins, $arcs timing arc sets"
set missing [lmap port $signal_ports {expr {$port in $pins ? [continue] : $port}}]
if {[llength $missing] || $arcs == 0} {
    error "$liberty lacks [llength $missing] of the [llength $signal_ports] signal ports of $design and has $arcs timing arc sets"
}
if {$corner eq $main_corner} {
    read_lef $output/$design.lef
    set master [[ord::get_db] findMaster $design]
    puts "view $output/$design.lef: macro [$master getName], [llength [$master getMTerms]] pins,\
        [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
    set missing [lmap port $signal_ports {expr {[$master findMTerm $port] eq "NULL" ? $port : [continue]}}]
    if {[llength $missing]} {
        error "$output/$design.lef lacks [llength $missing] of the [llength $signal_ports] signal ports of $design"
    }
}
