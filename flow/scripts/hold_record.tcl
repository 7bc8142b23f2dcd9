proc hold_record_file {database} {
    return [file rootname $database]_hold.txt
}

# hold repair, recorded beside the stage's output database
# The first call of a session writes the record afresh and later calls add to it, so that a rerun of the
# stage never keeps the cells of an earlier run.
proc record_hold_repair {stage database args} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    repair_timing -hold {*}$args

    set inserted {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend inserted [list [$inst getName] [[$inst getMaster] getName]]
        }
    }

    set record [hold_record_file $database]
    set mode [expr {[info exists ::hold_records_started($record)] ? "a" : "w"}]
    set ::hold_records_started($record) 1
    set handle [open $record $mode]
    puts $handle [join [list repair $stage [llength $inserted] {*}$args] " "]
    foreach cell [lsort -index 0 $inserted] {
        lassign $cell name master
        puts $handle "inserted $name $master $stage"
    }
    close $handle
    puts "$stage: [llength $inserted] cells inserted by hold repair, recorded in $record"
}

# hold repair with an allowance on the shift outputs
# Sign-off read fwd_out's hold in shift at the fast corner 0.09 ns below the global routes in run r17
# (0.04 to 0.08 ns in runs r15 and r16). The launch runs through the clk_fwd root's 2.4 mm nets, which
# extraction made 0.16 ns faster than the estimate, against 0.09 ns on the clk_core path to the reference
# register. The shift budgets of the outputs are therefore tightened by an allowance for the repair only
# and put back after it.
proc record_shift_hold_repair {stage database} {
    set references [array names ::clock_arrival::chosen scan_clk,*]
    if {[llength $references] != 1} {
        error "expected one scan_clk reference register for the port budgets, found [llength $references]"
    }
    set reference $::clock_arrival::chosen([lindex $references 0])
    set_output_delay -clock scan_clk -reference_pin $reference -min [expr {-$::output_hold_allowance}] -add_delay \
        [all_outputs]
    record_hold_repair $stage $database -hold_margin $::route_hold_margin
    unset_output_delay -clock scan_clk -min [all_outputs]
    set_output_delay -clock scan_clk -reference_pin $reference -min 0.0 -add_delay [all_outputs]
}
