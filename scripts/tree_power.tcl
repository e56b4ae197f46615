# ==============================================================================
# tree_power.tcl - typical-corner power by group before routing
# ==============================================================================

foreach name {TREE_POWER_DB TREE_POWER_LIBS TREE_POWER_ACTIVITY PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Design and wires
# ------------------------------------------------------------------------------

foreach lib $::env(TREE_POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(TREE_POWER_DB)

# One corner only, so rc.tcl leaves the platform's values nominal
source [file join [file dirname [info script]] .. flow rc.tcl]
estimate_parasitics -placement

# Port environment as sign-off's power check sets it, with no clock defined,
# so that the tree is timed with its real slews
set_load -pin_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 \
    [get_ports * -filter "direction == input"]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The activity names pins of the final netlist, with dots for slashes
namespace eval ::so {}
source $::env(TREE_POWER_ACTIVITY)

set known [dict create]
foreach pin [get_pins -hierarchical *] {
    dict set known [string map {\\ {} / .} [get_full_name $pin]] 1
}
foreach port [get_ports *] {
    dict set known [string map {\\ {} / .} [get_full_name $port]] 1
}
set missing 0
foreach name [array names ::so::activity] {
    if {![dict exists $known $name]} {
        incr missing
    }
}
puts [format "ACTIVITY %d names, %d of them missing in this database, %d pins and ports here" \
    [array size ::so::activity] $missing [dict size $known]]

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The tree is walked from every input port whose net reaches a clock pin.
# Tree cells are buffers and inverters, a gate is any other cell entered on
# a clock pin that is not a register's, and register and macro clock pins
# end the walk. Every pin of a branch takes the activity of the port or gate
# output at its root, because the tree's own cell names differ from those of
# the final netlist.
proc cell_kind {inst} {
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return tree
    }
    return other
}

# One walk from a root, kept only when it reaches a clock pin
proc walk {net root activity} {
    set found {tree {} dummy {} gate {} nets {} clocked 0}
    set pending [list [list $net $root $activity]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net root activity
        dict lappend found nets [list $net $activity]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set inst_name [get_full_name $inst]
            if {[get_property $pin is_register_clock] || [[sta::sta_to_db_inst $inst] isBlock]} {
                dict set found clocked 1
                continue
            }
            set output [get_pins -of_objects $inst -filter "direction == output"]
            # An unconnected output reads as the net NULL
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net eq "NULL"} {
                set output_net ""
            }
            if {[cell_kind $inst] eq "tree"} {
                if {$output_net eq ""} {
                    dict lappend found dummy [list $inst_name $root]
                } else {
                    dict lappend found tree [list $inst_name $root]
                    lappend pending [list $output_net $root $activity]
                }
            } elseif {[get_property $pin is_clock] && $output_net ne ""} {
                dict set found clocked 1
                set output_name [string map {\\ {} / .} [get_full_name $output]]
                set gate_activity ""
                if {[info exists ::so::activity($output_name)]} {
                    set gate_activity $::so::activity($output_name)
                }
                dict lappend found gate [list $inst_name $root]
                lappend pending [list $output_net $inst_name $gate_activity]
            }
        }
    }
    return $found
}

set tree_cells [dict create]
set gate_cells [dict create]
set dummy_cells [dict create]
foreach port [get_ports * -filter "direction == input"] {
    set name [string map {\\ {}} [get_full_name $port]]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![info exists ::so::activity($name)]} {
        continue
    }
    set net [get_nets [[$bterm getNet] getName]]
    set found [walk $net $name $::so::activity($name)]
    if {![dict get $found clocked]} {
        continue
    }
    foreach {kind store} {tree tree_cells dummy dummy_cells gate gate_cells} {
        foreach item [dict get $found $kind] {
            dict set $store {*}$item
        }
    }
    foreach item [dict get $found nets] {
        lassign $item branch activity
        if {$activity ne ""} {
            foreach pin [get_pins -of_objects $branch] {
                sta::set_power_pin_activity $pin {*}$activity
            }
        }
    }
}

puts [format "TREE %d buffers and inverters, %d dummy loads, %d gates" \
    [dict size $tree_cells] [dict size $dummy_cells] [dict size $gate_cells]]
if {[dict size $tree_cells] == 0} {
    puts "FAIL tree: no clock port reaches a buffer"
    exit 1
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}

set totals [dict create]
proc add {key values} {
    global totals
    set previous {0 0 0 0 0}
    if {[dict exists $totals $key]} {
        set previous [dict get $totals $key]
    }
    lassign $previous count internal switching leakage total
    lassign $values add_internal add_switching add_leakage add_total
    dict set totals $key [list [expr {$count + 1}] [expr {$internal + $add_internal}] \
        [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] [expr {$total + $add_total}]]
}

foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set power [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]
    if {[dict exists $tree_cells $name]} {
        add [list tree [dict get $tree_cells $name] $cell] $power
        add {tree total -} $power
    } elseif {[dict exists $dummy_cells $name]} {
        add [list dummy [dict get $dummy_cells $name] $cell] $power
        add {tree total -} $power
    } elseif {[dict exists $gate_cells $name]} {
        add [list gate $name $cell] $power
        add {gate total -} $power
    } elseif {[[sta::sta_to_db_inst $inst] isBlock]} {
        add {macro total -} $power
    } elseif {[dict exists $registers $name]} {
        add {flop total -} $power
    } else {
        add {logic total -} $power
    }
    add {design total -} $power
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-8s %-40s %-16s %7s %10s %10s %10s %10s" \
    group root cell cells internal_mw switching_mw leakage_mw total_mw]
foreach key [lsort [dict keys $totals]] {
    lassign [dict get $totals $key] count internal switching leakage total
    lassign $key group root cell
    puts [format "%-8s %-40s %-16s %7d %10.3f %10.3f %10.3f %10.3f" $group $root $cell $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
