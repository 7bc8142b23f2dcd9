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
