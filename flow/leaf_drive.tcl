# ==============================================================================
# leaf_drive.tcl - tree buffers sized up for clock-pin slew
# ==============================================================================

# The leaves are sg13g2_buf_4, which keeps a cluster of 8 clock pins over
# 60 um near 100 ps at the slow corner. A leaf that clock_leaves.tcl has
# stretched to a distant register, or a trunk buffer that the tree builder
# left driving registers, goes up one size at a time until every clock pin
# it drives lies under leaf_slew. The bound is 120 ps against the limit of
# 150 ps. On run rel 99% of the clock pins were routed within 5% of this
# stage's estimate, but one came out at twice it (runs/clock_tree_power.rst).
set leaf_slew   0.120   ;# ns
set leaf_rounds 3
set leaf_sizes  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set block [ord::get_db_block]

# Clock pins of registers and macros
set sinks [sta::all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
            lappend sinks $pin
        }
    }
}

set leaf_resized 0
for {set round 0} {$round < $leaf_rounds} {incr round} {
    estimate_parasitics -placement
    set resize [dict create]
    foreach pin $sinks {
        if {[get_property $pin slew_max] <= $leaf_slew} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set size [lsearch -exact $leaf_sizes [get_property $inst ref_name]]
        if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
            continue
        }
        dict set resize [get_full_name $inst] [lindex $leaf_sizes [expr {$size + 1}]]
    }
    if {[dict size $resize] == 0} {
        break
    }
    dict for {name master} $resize {
        puts "leaf_drive.tcl: $name [get_property [get_cells $name] ref_name] to $master"
        replace_cell [get_cells $name] $master
        incr leaf_resized
    }
}

# Worst clock-pin slew left, for the record
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "leaf_drive.tcl: %d buffers resized, worst clock-pin slew %.1f ps at %s" \
    $leaf_resized [expr {$worst * 1e3}] $worst_pin]
