# =============================================================================
# clock_nets.tcl : clock root of every clock pin
# =============================================================================

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set roots [dict create]

# A root is a clock port or the output of a clock gate, so every tree
# buffer, dummy load and flop is traced up to the tree it hangs on.
proc clock_root {net} {
    global roots
    set name [$net getName]
    if {[dict exists $roots $name]} {
        return [dict get $roots $name]
    }
    set root $name
    if {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            if {[string match *lgcp* [[$inst getMaster] getName]]} break
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    dict set roots $name $root
    return $root
}

# Names are written as sign-off's power table writes them, without escapes
set out [open $::env(CLOCK_NETS) w]
puts $out "instance\tpin\troot"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set root [clock_root $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        puts $out "$name\t[[$iterm getMTerm] getName]\t$root"
        incr count
    }
}
close $out
puts "clock_nets.tcl: $count clock pins on [llength [lsort -unique [dict values $roots]]] roots"
