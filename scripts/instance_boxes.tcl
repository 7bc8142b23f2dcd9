# writes the die, and the box and unit of every placed instance, for scripts/layout_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t[$block getDefUnits]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {$class eq "CORE_WELLTAP" || [string match *TIE* $class] || [$master getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
        continue
    }
    set name [$inst getName]
    if {[string match *sram_2kbyte* [$master getName]]} {
        set unit sram
    } elseif {[regexp {^(u_[a-z_]+|g_lane)} $name unit]} {
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out "$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
