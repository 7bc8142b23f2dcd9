source flow/scripts/load.tcl
load_stage $results/2_3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# each flop is rebuilt as its scan twin of the same drive, with the same name and connections.
# scan_replace was not used because it picks twins with an inverted output and ignores dont_use.
# Synchronizer first stages (stage1_q, used only in sync_2ff and reset_sync) stay plain and off the
# chains. Until the chains are stitched, SCE follows scan_en and SCD takes the flop's own Q, so every
# scan flop holds in shift and has a defined input.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set first_stages 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> kind]} continue
    set name [$inst getName]
    if {[string match *stage1_q* $name]} {
        incr first_stages
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} {
        error "$name ($master) has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    set own_output [[$inst findITerm Q] getNet]
    if {$own_output eq "NULL"} {
        error "$name has no Q to hold from"
    }
    [$inst findITerm SCD] connect $own_output
    incr swapped
}
global_connect
puts "scan flops $swapped, synchronizer first stages $first_stages"
if {!$swapped || !$first_stages} {
    error "found $swapped flops to swap and $first_stages synchronizer first stages"
}

save_stage $results/2_4_scan.odb
