# ==============================================================================
# eco_plan.tcl - ECO repair of the routed design, planned on extracted wires
# ==============================================================================

# First of the two ECO sessions. It times the routed design with extracted
# parasitics, scaled for each corner as sign-off scales them (rc.tcl), runs
# the resizer's repairs, judges hold again with the untouched nets
# extracted, and writes what changed as a list of netlist edits.
# eco_apply.tcl makes those edits by odb on the routed database in a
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
# The stage budget of the flow's repair, read again after the mode's SDC
source [file join [file dirname [info script]] stage_budget.tcl]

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
# routes. The global routes are estimated first, since that estimate
# replaces all annotations.
global_route -start_incremental
estimate_parasitics -global_routing

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set slow_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_before_slow.spef
set fast_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_before_fast.spef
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

# Nets whose pins the repair has changed so far, as odb names
proc eco_changed_nets {before after} {
    set nets [dict create]
    dict for {name record} $after {
        set pins [lindex $record 4]
        set old_pins [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 4] : {}}]
        dict for {pin net} $pins {
            if {![dict exists $old_pins $pin]} {
                dict set nets $net 1
            } elseif {[dict get $old_pins $pin] ne $net} {
                dict set nets $net 1
                dict set nets [dict get $old_pins $pin] 1
            }
        }
        dict for {pin net} $old_pins {
            if {![dict exists $pins $pin]} {
                dict set nets $net 1
            }
        }
    }
    dict for {name record} $before {
        if {![dict exists $after $name]} {
            foreach net [dict values [lindex $record 4]] {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# A copy of an extracted SPEF without the named nets. Names are compared
# without their escapes, which odb and the SPEF writer place differently.
proc eco_spef_without {source target nets} {
    set skip [dict create]
    foreach net $nets {
        dict set skip [string map {\\ {}} $net] 1
    }
    set indices [dict create]
    set in [open $source r]
    set out [open $target w]
    set section ""
    set dropping 0
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set word [lindex [split $line] 0]
            switch -- $word {
                *NAME_MAP - *PORTS - *POWER_NETS - *GROUND_NETS {
                    set section $word
                }
                *D_NET {
                    set section $word
                    set dropping [dict exists $indices [lindex [split $line] 1]]
                }
                *END {
                    if {$dropping} {
                        set dropping 0
                        continue
                    }
                }
                default {
                    if {$section eq "*NAME_MAP"} {
                        lassign [split $line] index name
                        if {[dict exists $skip [string map {\\ {}} $name]]} {
                            dict set indices $index 1
                        }
                    }
                }
            }
        }
        if {!$dropping} {
            puts $out $line
        }
    }
    close $in
    close $out
    return [dict size $indices]
}

# The resizer estimates from global routes every net it touches, and keeps
# that estimate where it undoes a move. On run ps such nets into u_si_re
# read twice their extracted load, so hold looked 25 to 60 ps better than
# the routed design gave. Every net that the repair leaves as it was gets
# its extracted parasitics back, and the changed nets are estimated again.
# read_spef drops the parasitics of every net that its file leaves out, so
# the estimate follows it.
proc eco_restore_parasitics {before block} {
    set changed [eco_changed_nets $before [eco_snapshot $block]]
    foreach corner {slow fast} {
        set kept $::env(RESULTS_DIR)/$::env(ECO_STEM)_kept_$corner.spef
        set dropped [eco_spef_without $::env(RESULTS_DIR)/$::env(ECO_STEM)_before_$corner.spef $kept $changed]
        read_spef -corner $corner $kept
        file delete $kept
    }
    set estimated 0
    foreach name $changed {
        set net [sta::find_net [string map {\\ {}} $name]]
        if {$net ne "NULL" && $net ne ""} {
            est::estimate_parasitic_net $net
            incr estimated
        }
    }
    puts "eco_plan.tcl: extracted parasitics read again on every net but [llength $changed] changed ones\
          ($dropped in the SPEF), $estimated of them estimated"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Buffer removal, gate cloning and pin swaps are left out, so that every
# change is a new cell, a new size or a moved connection
source [file join [file dirname [info script]] eco_electrical.tcl]

# repair_design builds every net it checks from the global routes, and on
# the second round of runs rel12e and rel12g it stopped with RSZ-0074 on a
# net whose guide reached 7 of its 8 pins. A round that starts with no slew
# or capacitance miss skips it, and a stop is reported and the plan goes on,
# since every move before it is complete and sign-off judges the result.
# The fanout count is left out because sta::max_fanout_violation_count
# crashes in this session (run rel12i, signal 11 in CheckFanouts::check);
# the ECO adds no load beyond a hold buffer's, and sign-off checks fanout.
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_misses == 0} {
    puts "eco_plan.tcl: no slew or capacitance miss, repair_design skipped"
} elseif {[catch {repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
                      -match_cell_footprint -verbose} message]} {
    puts "eco_plan.tcl: repair_design stopped with $electrical_misses misses: $message"
}
yk_eco::fix_electrical

# The setup repair runs without the rebuffer move, which strings
# single-drive buffers on side paths (rebuffer_chains.tcl says why). The
# first round of run rel12e strung 36 of them on u_resampler.partial[2][5],
# whose logic arrives at 5.5 ns, and left it at -1.50 ns once routed, and
# removing chains in this session stops global routing's incremental
# update (GRT-0013).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "sizedown,sizeup,split" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint -verbose
repair_timing -hold -hold_margin $eco_hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint -verbose
yk_eco::fix_electrical

# The SRAM output nets are judged after the resizer, since a cell added by
# odb ahead of repair_timing stops it with EST-0104 (inconsistent
# parasitics state) when repair_design was skipped. The resizer cannot size
# a macro pin, so an A_DOUT net keeps its extracted wire unless the resizer
# split it.
set eco_dout_limit [expr {[info exists ::env(ECO_DOUT_LIMIT)] ? $::env(ECO_DOUT_LIMIT) : 56.0}]
yk_eco::fix_dout_load $eco_dout_limit

# ------------------------------------------------------------------------------
# Hold judged on the extracted wires
# ------------------------------------------------------------------------------

eco_restore_parasitics $before $block
puts "eco_plan.tcl: after the resizer, worst hold [format %.4f [worst_slack -min]] ns with unchanged nets extracted"

# Endpoints below the margin at any corner, with their hold slack
proc eco_hold_endpoints {margin} {
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.001}] \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $endpoints $name] || [get_property $path slack] < [dict get $endpoints $name]} {
            dict set endpoints $name [get_property $path slack]
        }
    }
    return $endpoints
}

# The resizer passes over the endpoints that it judged by its own estimate
# (on run ps it took u_si_re A_DIN[14] from -0.001 ns to +0.031 ns with no
# cell added). Each endpoint still below the margin gets a buffer of its own
# beside its driver, which steps up through the delay cells until the margin
# is met. An endpoint without setup slack for the step is left and reported.
set hold_cells  {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set hold_setup  0.30   ;# least setup slack an endpoint keeps for a step, ns
set hold_serial 0
set hold_added  [dict create]
foreach cell $hold_cells {
    set master [[ord::get_db] findMaster $cell]
    set short [eco_hold_endpoints $eco_hold_margin]
    if {[dict size $short] == 0} {
        break
    }
    dict for {name slack} $short {
        set pin [sta::find_pin $name]
        set setup_paths [find_timing_paths -path_delay max -to $pin]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e30}]
        if {$setup < $hold_setup} {
            puts "eco_plan.tcl: $name at [format %.4f $slack] ns of hold keeps [format %.3f $setup] ns of setup, left"
            continue
        }
        if {[dict exists $hold_added $name]} {
            [dict get $hold_added $name] swapMaster $master
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            continue
        }
        while {[$block findInst eco_hold_$hold_serial] ne "NULL" || [$block findNet eco_hold_net_$hold_serial] ne "NULL"} {
            incr hold_serial
        }
        set buffer [odb::dbInst_create $block $master eco_hold_$hold_serial]
        set hold_net [odb::dbNet_create $block eco_hold_net_$hold_serial]
        $iterm disconnect
        $iterm connect $hold_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $hold_net
        set box [$driver getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        dict set hold_added $name $buffer
    }
    eco_restore_parasitics $before $block
}
puts "eco_plan.tcl: [dict size $hold_added] hold buffers beside their drivers, worst hold [format %.4f [worst_slack -min]] ns"

eco_report "after the planned repair, unchanged nets extracted, changed nets estimated from global routes"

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
puts $out "# planned hold [format %.4f [worst_slack -min]] ns"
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
