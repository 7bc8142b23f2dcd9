source flow/scripts/load.tcl
load_stage $results/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# synthesized area
set srams {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 8} {
    error "expected 8 instances of $sram_master, found [llength $srams]"
}
set sram_master_object [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master_object getWidth]]
set sram_height [microns [$sram_master_object getHeight]]
puts [format "synthesized cells %.0f um2, srams %.0f um2" $cell_area $sram_area]

# outline
# the height follows the sram columns and their channels, with every sram top edge on the routing grid
set site_height 2.72
set site_width 0.46
set core_y0 [snap $core_margin $site_height]
set row_pitch [snap [expr {$sram_height + $sram_channel}] $sram_top_grid]
set bottom_top [expr {[snap [expr {$core_y0 + $sram_channel + $sram_height - $sram_top_offset}] $sram_top_grid] + $sram_top_offset}]
set top_edges [lmap bank {0 1 2 3} {expr {$bottom_top + (3 - $bank) * $row_pitch}}]
set highest_top [lindex $top_edges 0]
set core_height [snap [expr {$highest_top + $north_channel - $core_y0}] $site_height]
set core_width [snap [expr {($cell_area + $sram_area) / ($core_utilization * $core_height)}] $site_width]
set core_x0 [snap $core_margin $site_width]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_x1 $die_y1]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site unithd
source $platform_dir/make_tracks.tcl

# sram columns
# set 0 stands near the west edge and set 1 near the east edge as its mirror image. Rows alternate R0 and
# MX from the top, so facing edges carry the same port and the outer channels take the lighter port 1.
set column_x(0) [snap [expr {$core_x0 + $sram_edge_strip}] $site_width]
set column_x(1) [expr {$core_x1 - $sram_edge_strip - $sram_width}]
set column_x(1) [expr {$column_x(1) - fmod($column_x(1) - $core_x0, $site_width)}]
set orientation(0,0) R0
set orientation(0,1) MX
set orientation(1,0) MY
set orientation(1,1) R180
foreach inst $srams {
    if {![regexp {u_sram_s([01])_b([0-3])[./]u_macro$} [$inst getName] -> set bank]} {
        error "[$inst getName] is not named as a bank of a set"
    }
    set x $column_x($set)
    set y [expr {[lindex $top_edges $bank] - $sram_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation($set,[expr {$bank % 2}]) -exact
    $inst setPlacementStatus FIRM
}

# sram legality
# every sram must lie inside the core on the manufacturing grid and clear of the others, or the stage stops
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "$name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "$name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# pins
# each interface is placed as one ordered group on its side: the forward link at the north ends of the
# west and east edges, samples and symbols at their south ends, descriptors, clocks and apb along the north
# edge with the clocks at its center, and the test ports at the center of the south edge
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
proc pin_group {region names} {
    set_io_pin_constraint -region $region -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
}
set middle [expr {$die_x1 / 2.0}]
set channel_floor [expr {$highest_top + 5.0}]
set south_ceiling [expr {[lindex $top_edges 3] - $sram_height - 5.0}]
pin_group left:$channel_floor-$die_y1 [bits fwd_in 68]
pin_group right:$channel_floor-$die_y1 [bits fwd_out 68]
pin_group left:0-$south_ceiling [concat smp_valid smp_sync [bits smp_data 32]]
pin_group right:0-$south_ceiling [concat sym_valid [bits sym_data 32] sym_ready]
pin_group top:[expr {$middle - 400.0}]-[expr {$middle - 60.0}] [concat desc_valid [bits desc_data 64] desc_ready]
pin_group top:[expr {$middle - 40.0}]-[expr {$middle + 40.0}] {clk_core clk_smp clk_fwd clk_apb scan_clk rst_core_n rst_smp_n rst_fwd_n apb_presetn}
pin_group top:[expr {$middle + 60.0}]-[expr {$middle + 500.0}] [concat apb_psel apb_penable apb_pwrite [bits apb_paddr 12] \
    [bits apb_pwdata 32] [bits apb_pstrb 4] [bits apb_pprot 3] [bits apb_prdata 32] apb_pready apb_pslverr]
pin_group bottom:[expr {$middle - 60.0}]-[expr {$middle + 60.0}] [concat scan_mode scan_en [bits scan_in 8] [bits scan_out 8]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance 0

save_stage $results/2_1_floorplan.odb
