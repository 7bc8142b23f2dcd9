source flow/scripts/load.tcl
source [expr {[info exists ::env(BACKEND_SETTINGS)] ? $::env(BACKEND_SETTINGS) : "flow/backend_settings.tcl"}]
source flow/scripts/slack_report.tcl
set ::clock_tree_built 1
load_stage $::env(FINISH_INPUT)
set output $::env(FINISH_OUTPUT)
set stem [file rootname $output]
set design [[ord::get_db_block] getName]

# net names
# a verilog netlist cannot hold a wire and a cell of one name, and the trunk names its buffers after
# their output nets, so such a net takes a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "$renamed nets renamed apart from cells"

# sram rails
# the power grid was laid before the rows were cut around the srams, so the met1 rails ran across them
# and touched their inner met1. Each rail piece over a macro and its halo is cut back to the halo's
# edges, pass after pass, since one rail crosses both columns.
set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc cut_rails {block macro_boxes} {
    set cut 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met1"} continue
                lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
                foreach box $macro_boxes {
                    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
                    if {$x1 <= $macro_x0 || $x0 >= $macro_x1 || $y1 <= $macro_y0 || $y0 >= $macro_y1} continue
                    set layer [$sbox getTechLayer]
                    set shape [$sbox getWireShapeType]
                    odb::dbSBox_destroy $sbox
                    if {$x0 < $macro_x0} {
                        odb::dbSBox_create $swire $layer $x0 $y0 $macro_x0 $y1 $shape
                    }
                    if {$x1 > $macro_x1} {
                        odb::dbSBox_create $swire $layer $macro_x1 $y0 $x1 $y1 $shape
                    }
                    incr cut
                    break
                }
            }
        }
    }
    return $cut
}
set total 0
while {[set cut [cut_rails $block $macro_boxes]] > 0} {
    incr total $cut
}
puts "$total rail pieces cut back from the srams"

# filler cells and metal fill
filler_placement $fill_cells
global_connect
check_placement
density_fill -rules $metal_fill_rules

# fill off the srams
# the fill step sees only the sram's abstract and lays shapes over its inner metal, so every fill shape
# within a micron of a macro's outline is taken out again
set keep_out 1000
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}
set removed 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "$removed fill shapes taken off the srams, [llength [$block getFills]] kept"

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
write_corner_spefs $stem
foreach corner {slow typical fast} {
    read_spef -corner $corner $stem.$corner.spef
}
report_corners "final, extracted"
report_design_area
