lassign $argv kit_lef kit_lib out_dir
file mkdir $out_dir

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# liberty without the address and mask transition limit
set lines {}
set removed 0
foreach line [split [slurp $kit_lib] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr removed
        continue
    }
    lappend lines $line
}
if {$removed != 3} {
    error "expected the 0.04 ns limit on addr0, wmask0 and addr1, found $removed"
}
spill [file join $out_dir [file tail $kit_lib]] [join $lines \n]

# lef with a gate area on every input pin
set lines {}
set added 0
foreach line [split [slurp $kit_lef] \n] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
if {$added == 0} {
    error "no input pin found in $kit_lef"
}
spill [file join $out_dir [file tail $kit_lef]] [join $lines \n]
puts "sram views: $removed transition limits removed, $added input pins given a gate area"
