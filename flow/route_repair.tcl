# ==============================================================================
# route_repair.tcl - ECO repair of the routed design
# ==============================================================================

# One ECO round on the routed and filled database. It writes
# 5_4_route_repair.odb, which the final stage reads as 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The constraints are read again on the routed tree, as after clock tree
# synthesis, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Global-route parasitics miss the detours of the routed nets, so the repair
# works from the extracted routing. Extraction needs a process corner, and
# its result reaches the timer only through SPEF files. Sign-off scales the
# kit's nominal capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one, and so does this script.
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
puts "route_repair.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers

array unset ::before_master
foreach inst [$block getInsts] {
    set ::before_master([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental

source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -verbose

# Only new and resized cells move: the others are locked around the
# legalization and released after it
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[info exists ::before_master($name)] && $::before_master($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Every signal wire is removed and the design is routed again on the updated
# guides. With the wires of unchanged nets kept, the router found 540,000
# violations in its first pass and did not reduce them, on this layout and on
# the base layout alike.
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
puts "route_repair.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
