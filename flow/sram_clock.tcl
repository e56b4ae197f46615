# ==============================================================================
# sram_clock.tcl - SRAM clock pins hung ahead of their registers
# ==============================================================================

# Each SRAM gets its own buffer beside its clock pin, fed from the tree buffer
# whose output arrives about sram_advance plus one buffer ahead of the mean of
# the macro's pin registers. The feed stays on the ungated part of the tree.
# The new buffer and its wire took 0.18 to 0.24 ns on the v53 placement.
set sram_advance    0.60e-9
set sram_buffer     sg13g2_buf_8
set buffer_estimate 0.21e-9
set window          0.15e-9

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::sram_clock_report {}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals are read from the timing graph, which a slack query brings up to date
worst_slack -max

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# Latest rising arrival at a pin over the loaded corners, in seconds
proc rise_arrival {pin_name} {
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

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The register on the far side of a macro pin, through buffers
proc pin_register {iterm} {
    set net [$iterm getNet]
    set seen 0
    while {$net ne "NULL" && $seen < 8} {
        incr seen
        foreach other [$net getITerms] {
            if {$other eq $iterm || [$other getInst] eq [$iterm getInst]} {
                continue
            }
            set inst [$other getInst]
            if {[$iterm isInputSignal] != [$other isOutputSignal]} {
                continue
            }
            if {[is_buffer $inst]} {
                set next [$inst findITerm [expr {[$iterm isInputSignal] ? "A" : "X"}]]
                set net [$next getNet]
                set iterm $next
                break
            }
            if {[$inst findITerm CLK] ne "NULL" && ![$inst isBlock]} {
                return $inst
            }
            return ""
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Ungated tree buffers
# ------------------------------------------------------------------------------

set tree_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry macro_name root_name
    set pending [list [$block findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst] || [lsearch -exact $tree_buffers $inst] >= 0} {
                continue
            }
            # Dummy loads of the tree builder drive nothing
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend tree_buffers $inst
            lappend pending $output
        }
    }
}
set tree_arrival {}
foreach buffer $tree_buffers {
    lappend tree_arrival [list $buffer [rise_arrival "[$buffer getName]/X"]]
}
puts "sram_clock.tcl: [llength $tree_buffers] ungated tree buffers"

# ------------------------------------------------------------------------------
# Hanging
# ------------------------------------------------------------------------------

set number 0
foreach entry $::sram_clock_pins {
    lassign $entry macro_name root_name
    set macro [$block findInst $macro_name]

    set registers {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_(ADDR|DIN|DOUT|BM|WEN|REN|MEN)} $pin]} {
            continue
        }
        set register [pin_register $iterm]
        if {$register ne "" && [lsearch -exact $registers $register] < 0} {
            lappend registers $register
        }
    }
    if {[llength $registers] == 0} {
        utl::warn FLW 922 "sram_clock.tcl: no pin register found for $macro_name, left on $root_name"
        [$macro findITerm A_CLK] connect [$block findNet $root_name]
        continue
    }
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [rise_arrival "[$register getName]/CLK"]}]
    }
    set mean   [expr {$total / [llength $registers]}]
    set target [expr {$mean - $sram_advance - $buffer_estimate}]

    # Nearest tree buffer inside the window around the target
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach item $tree_arrival {
        lassign $item buffer arrival
        if {abs($arrival - $target) > $window} {
            continue
        }
        set box [$buffer getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::warn FLW 921 "sram_clock.tcl: no tree buffer near [format %.2f [expr {$target * 1e9}]] ns for $macro_name, left on $root_name"
        [$macro findITerm A_CLK] connect [$block findNet $root_name]
        continue
    }

    # Own buffer at the clock pin, just outside the macro's pin edge
    incr number
    set feed  [[$best findITerm X] getNet]
    set local [odb::dbNet_create $block "sram_clock_$number"]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] "sram_clock_buffer_$number"]
    [$driver findITerm A] connect $feed
    [$driver findITerm X] connect $local
    [$macro findITerm A_CLK] connect $local
    set offset [expr {[$macro getOrient] eq "R0" ? -4 * $dbu : 4 * $dbu}]
    $driver setLocation $pin_x [expr {$pin_y + $offset}]
    $driver setPlacementStatus PLACED

    puts [format "sram_clock.tcl: %-40s %3d pin registers at %.3f ns, fed from %s at %.3f ns, %.0f um away" \
        $macro_name [llength $registers] [expr {$mean * 1e9}] [$best getName] \
        [expr {[lindex [lsearch -inline -index 0 $tree_arrival $best] 1] * 1e9}] [expr {double($best_distance) / $dbu}]]
    lappend ::sram_clock_report [list $macro_name $mean $driver]
}

detailed_placement
global_connect
estimate_parasitics -placement
worst_slack -max

# ------------------------------------------------------------------------------
# Feed points corrected by the measured advance
# ------------------------------------------------------------------------------

# The buffer estimate leaves out the wire from the feed point to the macro,
# which reached 890 um on run t3 and cost up to 0.4 ns of the advance. A
# macro that misses the advance by more than advance_tolerance moves its
# buffer's input to the tree buffer nearest its feed's arrival shifted by
# the miss. A long feed wire also slows the other loads of its tree net, so
# every macro is measured again after each round. Only input nets change,
# so the placement stays legal.
set advance_tolerance 0.10e-9
set advance_rounds    3
for {set round 0} {$round < $advance_rounds} {incr round} {
    set corrected 0
    foreach item $::sram_clock_report {
        lassign $item macro_name mean driver
        set miss [expr {$sram_advance - ($mean - [rise_arrival "$macro_name/A_CLK"])}]
        if {abs($miss) <= $advance_tolerance} {
            continue
        }
        set input [$driver findITerm A]
        set feed [lsearch -inline -index 0 $tree_arrival [[[$input getNet] getFirstOutput] getInst]]
        if {$feed eq ""} {
            continue
        }
        set target [expr {[lindex $feed 1] - $miss}]
        set box [$driver getBBox]
        set best ""
        set best_distance 1e30
        foreach entry $tree_arrival {
            lassign $entry buffer arrival
            if {abs($arrival - $target) > $window} {
                continue
            }
            set buffer_box [$buffer getBBox]
            set distance [expr {abs([$buffer_box xMin] - [$box xMin]) + abs([$buffer_box yMin] - [$box yMin])}]
            if {$distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        if {$best eq "" || $best eq [lindex $feed 0]} {
            continue
        }
        $input disconnect
        $input connect [[$best findITerm X] getNet]
        incr corrected
        puts [format "sram_clock.tcl: %-40s missed the advance by %+.3f ns, now fed from %s, %.0f um away" \
            $macro_name [expr {$miss * 1e9}] [$best getName] [expr {double($best_distance) / $dbu}]]
    }
    if {$corrected == 0} {
        break
    }
    estimate_parasitics -placement
    worst_slack -max
}

foreach item $::sram_clock_report {
    lassign $item macro_name mean
    set arrival [rise_arrival "$macro_name/A_CLK"]
    puts [format "sram_clock.tcl: %-40s clock at %.3f ns, %.3f ns ahead of its pin registers" \
        $macro_name [expr {$arrival * 1e9}] [expr {($mean - $arrival) * 1e9}]]
}
