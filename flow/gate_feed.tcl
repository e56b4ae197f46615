# ==============================================================================
# gate_feed.tcl - late gated subtrees fed from earlier tree points
# ==============================================================================

# The tree builder balances each clock gate's input against the register
# tree, but not the subtree behind the gate, so the deepest gated subtrees
# (bin engine, squarer) came about 0.2 ns after the register mean on run
# r11b, and their port registers missed sign-off's port skew bar after
# routing (run rel11). A gate whose registers' mean lies more than
# gate_tolerance behind the mean of all registers moves its clock input to
# the ungated tree buffer, nearest to it, whose output arrives that much
# earlier. Switched on by GATE_FEED=1; the release layout was built without.
set gate_tolerance 0.10e-9
set gate_window    0.08e-9

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max

proc gate_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc gate_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Register clock pins below a net, through buffers only
proc gate_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[gate_is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$inst isBlock]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc gate_mean {registers} {
    set total 0.0
    set count 0
    foreach register $registers {
        set time [gate_arrival "[$register getName]/CLK"]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

# ------------------------------------------------------------------------------
# Gates, their subtrees and the register mean
# ------------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set clock_net [[$block findBTerm clk] getNet]
set all_registers [gate_registers $clock_net]
foreach gate $gates {
    lappend all_registers {*}[gate_registers [[$gate findITerm GCLK] getNet]]
}
set mean [gate_mean $all_registers]

# Ungated tree buffers with their output arrival
set tree_arrival {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![gate_is_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lappend tree_arrival [list $inst [gate_arrival "[$inst getName]/X"]]
        lappend pending $output
    }
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

set moved 0
foreach gate $gates {
    set registers [gate_registers [[$gate findITerm GCLK] getNet]]
    set gate_mean_arrival [gate_mean $registers]
    if {$gate_mean_arrival eq ""} {
        continue
    }
    set late [expr {$gate_mean_arrival - $mean}]
    if {$late <= $gate_tolerance} {
        puts [format "gate_feed.tcl: %-40s %4d registers, %+.3f ns from the mean, kept" \
            [$gate getName] [llength $registers] [expr {$late * 1e9}]]
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set target [expr {[gate_arrival "[$gate getName]/CLK"] - $late}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_distance 1e30
    foreach item $tree_arrival {
        lassign $item buffer arrival
        set net [[$buffer findITerm X] getNet]
        if {$arrival eq "" || abs($arrival - $target) > $gate_window || [llength [$net getITerms]] > 8} {
            continue
        }
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts [format "gate_feed.tcl: %-40s %+.3f ns from the mean, no tree buffer near %.3f ns" \
            [$gate getName] [expr {$late * 1e9}] [expr {$target * 1e9}]]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm X] getNet]
    incr moved
    puts [format "gate_feed.tcl: %-40s %4d registers, %+.3f ns from the mean, fed from %s, %.0f um away" \
        [$gate getName] [llength $registers] [expr {$late * 1e9}] [$best getName] [expr {double($best_distance) / $dbu}]]
}

estimate_parasitics -placement
worst_slack -max
foreach gate $gates {
    set registers [gate_registers [[$gate findITerm GCLK] getNet]]
    puts [format "gate_feed.tcl: %-40s now %+.3f ns from the mean of %.3f ns" [$gate getName] \
        [expr {([gate_mean $registers] - $mean) * 1e9}] [expr {$mean * 1e9}]]
}
puts "gate_feed.tcl: $moved gates fed from earlier tree points"
