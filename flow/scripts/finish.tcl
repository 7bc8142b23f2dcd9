source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
set ::clock_tree_built 1
load_stage $::env(FINISH_INPUT)
set output $::env(FINISH_OUTPUT)
set stem [file rootname $output]
set design [[ord::get_db_block] getName]

# filler cells and metal fill
filler_placement $fill_cells
global_connect
check_placement
density_fill -rules $metal_fill_rules

# final database and views
save_stage $output
write_def $stem.def
write_verilog $stem.v
write_sdc $stem.sdc

# layout technology for streaming
# the lef paths are made absolute, since klayout reads them from the def's folder, and the fill
# shapes that the def carries as met1.FILL to met5.FILL are added to the layer map
set handle [open $layout_tech]
set tech [read $handle]
close $handle
set lef_elements [join [lmap lef $layout_lefs {string cat "<lef-files>" $lef "</lef-files>"}] ""]
regsub {<lef-files>.*?</lef-files>} $tech $lef_elements tech
set fill_map [join [lmap {layer number} $fill_layers {string cat "'$layer.FILL : $number'"}] ";"]
regsub {(<lefdef>.*?<layer-map>layer_map\()} $tech "\\1$fill_map;" tech
set tech_copy $stem.lyt
set handle [open $tech_copy w]
puts -nonewline $handle $tech
close $handle

# gds
exec klayout -zz -rd design_name=$design -rd in_def=$stem.def -rd in_files=[join $layout_gds " "] \
    -rd seal_file= -rd out_file=$stem.gds -rd tech_file=$tech_copy -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $stem.gds"

# spef at each corner from the kit's extraction rules, and timing on it
foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $stem.$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $stem.$corner.spef
}
report_corners "final, extracted"
report_design_area
