source flow/scripts/load.tcl
load_stage $::env(EXTRACT_INPUT)
set stem $::env(EXTRACT_OUTPUT)

# spef at each corner from the kit's extraction rules
# extraction drops the router's patches from the database in memory, so it runs in a session of its own
# that saves nothing
foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $stem.$corner.spef
}
