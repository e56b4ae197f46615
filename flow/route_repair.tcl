# ==============================================================================
# route_repair.tcl - timing repair on the routed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Global-route parasitics read the long host nets about 1.5 ns too fast on
# this block, so the repair works from the extracted routing. Extraction
# needs a process corner, and its result reaches the timer only through SPEF
# files. Sign-off scales the kit's nominal capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, and so does this script.
define_process_corner -ext_model_index 0 X
proc extract_to_timer {name} {
    set slow $::env(RESULTS_DIR)/${name}_slow.spef
    set fast $::env(RESULTS_DIR)/${name}_fast.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $slow
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef $fast
    read_spef -corner slow $slow
    read_spef -corner fast $fast
}

extract_to_timer 5_4_route_before
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# A few registers hang straight on trunk nets of the tree, up to 250 um from
# the driver, and their clock pins saw 350 ps of slew at the typical corner.
# Each moves to the nearest leaf buffer on the same trunk.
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
    puts "route_repair.tcl: [$inst getName] moved from [$trunk getName] to [$leaf_net getName]"
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# The router stopped on the wires that it read back from the database: pin
# jogs of port nets came in as non-orthogonal wires (DRT-1010), and kept
# wires beside rerouted nets gave 537,000 violations in the first pass. Every
# signal wire is therefore removed and the design is routed again on the
# updated guides.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
}
puts "route_repair.tcl: wires of $removed nets removed"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing, fill and supplies
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# Timing after repair
# ------------------------------------------------------------------------------

extract_to_timer 5_4_route_repair
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
