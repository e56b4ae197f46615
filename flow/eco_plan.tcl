# ==============================================================================
# eco_plan.tcl - ECO repair of the routed design, planned on extracted wires
# ==============================================================================

# First of the two ECO sessions. It times the routed design with extracted
# parasitics, scaled for each corner as sign-off scales them (rc.tcl), runs
# the resizer's repairs, and writes what they changed as a list of netlist
# edits. eco_apply.tcl makes those edits by odb on the routed database in a
# session of its own, keeps the wires of every untouched net, and routes the
# rest.
#
# The two sessions are kept apart because, on run rows, the resizer's
# changes made in the routing session itself left the router with 544,934
# violations against the kept wires, while a delay cell added by odb to the
# same database left 97, as many as a plain detailed route of the untouched
# database (runs/route_rows.rst). Split so, the ECO took the routed layout
# of run rows from -0.47 ns to -0.03 ns of setup and from -0.01 ns to
# +0.01 ns of hold, and the router's first pass over the kept wires found
# 1,452 violations and cleared them (run ecot, before eco_electrical.tcl
# was added).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

set block [ord::get_db_block]

# The resizer legalizes the cells it adds or resizes, and the fill leaves
# it no room; this session writes only the edit list, not the database
remove_fillers

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Margins of the ECO repairs; the setup and hold margins are in ns and the
# slew and capacitance margins in percent of the limits
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.03}]
set eco_slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)]  ? $::env(ECO_SLEW_MARGIN)  : 10}]
set eco_cap_margin   [expr {[info exists ::env(ECO_CAP_MARGIN)]   ? $::env(ECO_CAP_MARGIN)   : 10}]

# ------------------------------------------------------------------------------
# The netlist before the repair
# ------------------------------------------------------------------------------

proc eco_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        lassign [$inst getLocation] x y
        dict set snapshot [$inst getName] [list [$master getName] $x $y [$inst getOrient] $pins]
    }
    return $snapshot
}

proc eco_ports {block} {
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [[$bterm getNet] getName]
    }
    return $ports
}

set before [eco_snapshot $block]
set before_ports [eco_ports $block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nets that the repair creates or changes are estimated from their global
# routes; every other net keeps its extracted parasitics. The global routes
# are estimated first, since that estimate replaces all annotations.
global_route -start_incremental
estimate_parasitics -global_routing

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set slow_spef $::env(RESULTS_DIR)/5_4_eco_before_slow.spef
set fast_spef $::env(RESULTS_DIR)/5_4_eco_before_fast.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $slow_spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $fast_spef
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

proc eco_report {label} {
    puts "eco_plan.tcl: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
eco_report "routed design, extracted"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Buffer removal, gate cloning and pin swaps are left out, so that every
# change is a new cell, a new size or a moved connection
source [file join [file dirname [info script]] eco_electrical.tcl]

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint -verbose
yk_eco::fix_electrical
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint -verbose
repair_timing -hold -hold_margin $eco_hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint -verbose
yk_eco::fix_electrical

eco_report "after the planned repair, changed nets estimated from global routes"

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

set after [eco_snapshot $block]

# The edit list carries instance pins only, so a port that the repair moved
# to another net stops the plan
dict for {port net} [eco_ports $block] {
    if {[dict get $before_ports $port] ne $net} {
        error "eco_plan.tcl: the repair moved port $port from [dict get $before_ports $port] to $net"
    }
}

set out [open $::env(ECO_EDITS) w]
puts $out "# ECO edits written by flow/eco_plan.tcl from [file tail $::env(ECO_INPUT)]; generated, do not edit"
set added 0
set resized 0
set removed 0
set reconnected 0
dict for {name record} $after {
    lassign $record master x y orient pins
    if {![dict exists $before $name]} {
        puts $out [list add $name $master $x $y $orient]
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
        puts $out [list resize $name $master]
        incr resized
    }
}
dict for {name record} $before {
    if {![dict exists $after $name]} {
        puts $out [list remove $name]
        incr removed
    }
}
dict for {name record} $after {
    set pins [lindex $record 4]
    set old_pins [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 4] : {}}]
    dict for {pin net} $pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
            puts $out [list connect $name $pin $net]
            incr reconnected
        }
    }
    dict for {pin net} $old_pins {
        if {![dict exists $pins $pin]} {
            puts $out [list disconnect $name $pin]
            incr reconnected
        }
    }
}
close $out
puts "eco_plan.tcl: $added cells added, $resized resized, $removed removed, $reconnected pins connected anew"
