source flow/scripts/load.tcl
load_stage $::env(EXTRACT_INPUT)
set stem $::env(EXTRACT_OUTPUT)
set block [ord::get_db_block]

# net names
# a net named after a cell would read as that cell's pins in the spef, so it takes the suffix that the
# eco and finish stages give it
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# spef at each corner from the kit's extraction rules
# extraction drops the router's patches from the database in memory, so it runs in a session of its own
# that saves nothing
write_corner_spefs $stem
