source flow/scripts/load.tcl
load_stage $results/3_2_scan_stitch.odb

# legalization
# conb_1 beside some cells breaks npc.2, so it keeps a site clear on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# read-capture registers
# each stays where it was set beside its dout pin through repair, the trees and the eco
set fixed 0
foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    foreach iterm [$sram getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $sram} continue
            [$load getInst] setPlacementStatus FIRM
            incr fixed
        }
    }
}
puts "$fixed read-capture registers fixed in place"

save_stage $results/3_3_detail_place.odb
