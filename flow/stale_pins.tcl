# ==============================================================================
# stale_pins.tcl - instance pins whose net does not list them
# ==============================================================================

# On run rel12i the resize step of the placement (repair_design on the
# register clones) left two SCD pins pointing at nets that do not hold them
# (u_host.buffer_read[2] and u_resampler.mac_a[9]). Neither the router nor
# the netlist writer sees such a pin, so it is left floating in the layout,
# and sign-off reports its endpoint as timed in no mode.

namespace eval yk_stale {}

proc yk_stale::find {block} {
    set listed [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set listed [$iterm getId] 1
        }
    }
    set stale {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $listed [$iterm getId]]} {
                lappend stale $iterm
            }
        }
    }
    return $stale
}

# Scan input of every flop from the chain list: the previous flop's Q net,
# or the chain's scan_in port net for the first flop
proc yk_stale::scan_inputs {block chain_file} {
    set inputs [dict create]
    set handle [open $chain_file r]
    set previous ""
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[lindex $line 0] eq "chain"} {
            set port [$block findBTerm [lindex $line 4]]
            set previous [expr {$port eq "NULL" ? "" : [[$port getNet] getName]}]
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$previous ne ""} {
            dict set inputs $name $previous
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            close $handle
            utl::error FLW 951 "stale_pins.tcl: chain flop $name is not in the design"
        }
        set previous [[[$inst findITerm Q] getNet] getName]
    }
    close $handle
    return $inputs
}
