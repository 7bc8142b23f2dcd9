set flow_settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
source $flow_settings

set results build/flow/results
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# corners, with the sram's typical view at each
# hold is repaired at all three, since sign-off times hold at tt as well
define_corners slow typical fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner typical $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner typical $sram_lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib

set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "flow/sdc/flow.sdc"}]

# a warning that an sdc object was not found stops the stage, so a constraint never silently matches nothing
proc read_constraints {} {
    tee -variable messages [list read_sdc $::flow_sdc]
    set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $messages]
    if {[llength $unmatched]} {
        error "$::flow_sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc load_stage {database} {
    global platform_dir
    read_db $database
    read_constraints
    source $platform_dir/setRC.tcl
    set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
}

proc save_stage {database} {
    write_db $database
    puts "wrote $database"
}

# spef at each corner from the kit's extraction rules
proc write_corner_spefs {stem} {
    foreach {corner rules} {slow max typical nom fast min} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $stem.$corner.spef
    }
}
