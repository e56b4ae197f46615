# ==============================================================================
# clock_leaves.tcl - registers on trunk nets moved to leaf buffers
# ==============================================================================

# The tree builder leaves a few registers straight on trunk nets, up to
# 250 um from the driver. On the first routed layout two such clock pins saw
# 349 ps of slew at the typical corner against a limit of 150 ps.
set block [ord::get_db_block]

# Each moves to the nearest leaf buffer on the same trunk, if one lies within
# leaf_reach. Otherwise it gets a leaf buffer of its own beside it: on the
# first gated layout the nearest leaf of an energy register was 1,000 um
# away, and its clock pins saw 335 ps of slew at the slow corner.
set leaf_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set clock_leaves_moved 0
set clock_leaves_added 0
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
    if {$best <= $leaf_reach} {
        set leaf_net [[$nearest findITerm X] getNet]
        incr clock_leaves_moved
    } else {
        set suffix "own_${clock_leaves_added}_[$trunk getName]"
        set leaf [odb::dbInst_create $block $leaf_master "clkbuf_leaf_$suffix"]
        set leaf_net [odb::dbNet_create $block "clknet_leaf_$suffix"]
        $leaf_net setSigType CLOCK
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $trunk
        [$leaf findITerm X] connect $leaf_net
        incr clock_leaves_added
    }
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    puts "clock_leaves.tcl: [$inst getName] moved from [$trunk getName] to [$leaf_net getName]"
}

puts "clock_leaves.tcl: $clock_leaves_moved registers moved to leaf buffers, $clock_leaves_added given a leaf buffer of their own"
