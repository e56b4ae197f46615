# ==============================================================================
# clock_leaves.tcl - registers on trunk nets moved to leaf buffers
# ==============================================================================

# The tree builder leaves a few registers straight on trunk nets, up to
# 250 um from the driver. On the first routed layout two such clock pins saw
# 349 ps of slew at the typical corner against a limit of 150 ps.
set block [ord::get_db_block]

# Each moves to the nearest leaf buffer on the same trunk.
set clock_leaves_moved 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[$inst isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set trunk [$clock_pin getNet]
    set driver ""
    set leaves {}
    foreach iterm [$trunk getITerms] {
        set other [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $other
        } elseif {[string match clkbuf_leaf_* [$other getName]]} {
            # The kit's fanout limit of 8 holds on clock nets too
            set leaf_net [[$other findITerm X] getNet]
            if {$leaf_net ne "NULL" && [llength [$leaf_net getITerms]] <= 8} {
                lappend leaves $other
            }
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $leaves] == 0} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 150 * [$block getDbUnitsPerMicron]} {
        continue
    }
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set leaf_net [[$nearest findITerm X] getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    incr clock_leaves_moved
    puts "clock_leaves.tcl: [$inst getName] moved from [$trunk getName] to [$leaf_net getName]"
}

puts "clock_leaves.tcl: $clock_leaves_moved registers moved to leaf buffers"
