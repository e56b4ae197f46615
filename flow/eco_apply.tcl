# ==============================================================================
# eco_apply.tcl - ECO edits made by odb on the routed design, then routed
# ==============================================================================

# Second of the two ECO sessions (eco_plan.tcl writes the edits). The edits
# are made by odb on the routed database; only new, resized and moved cells
# are legalized, the wires of the nets they touch are removed, and every
# other wire is kept for the detailed router.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
# The stage budget of the flow's repair, read again after the mode's SDC
source [file join [file dirname [info script]] stage_budget.tcl]

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

array set touched {}
proc touch_inst_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set ::touched([$net getName]) 1
        }
    }
}

proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply.tcl: no instance $name"
    }
    return $inst
}

set changed {}
set counts [dict create add 0 resize 0 remove 0 connect 0 disconnect 0]
set planned_hold ""
set edits [open $::env(ECO_EDITS) r]
while {[gets $edits line] >= 0} {
    regexp {^# planned hold (\S+) ns} $line - planned_hold
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set kind [lindex $line 0]
    switch -- $kind {
        add {
            lassign $line - name master_name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco_apply.tcl: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend changed $inst
        }
        resize {
            lassign $line - name master_name
            set inst [eco_inst $block $name]
            touch_inst_nets $inst
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || ![$inst swapMaster $master]} {
                error "eco_apply.tcl: $name cannot take $master_name"
            }
            lappend changed $inst
        }
        remove {
            lassign $line - name
            set inst [eco_inst $block $name]
            touch_inst_nets $inst
            odb::dbInst_destroy $inst
        }
        connect {
            lassign $line - name pin net_name
            set iterm [[eco_inst $block $name] findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                set ::touched([$old getName]) 1
                $iterm disconnect
            }
            $iterm connect [eco_net $block $net_name]
            set ::touched($net_name) 1
        }
        disconnect {
            lassign $line - name pin
            set iterm [[eco_inst $block $name] findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                set ::touched([$old getName]) 1
                $iterm disconnect
            }
        }
        default {
            error "eco_apply.tcl: cannot read '$line'"
        }
    }
    dict incr counts $kind
}
close $edits
puts "eco_apply.tcl: edits [join [dict get $counts] {, }]"

# Nets left without any pin are removed
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set ::touched([$net getName]) 0
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Legalization of the changed cells only
# ------------------------------------------------------------------------------

array set position {}
set locked {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set position([$inst getName]) [list $x $y]
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED" || $inst in $changed} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {![info exists position($name)] || $position($name) ne [list $x $y]} {
        touch_inst_nets $inst
        incr moved
    }
}
foreach inst $changed {
    touch_inst_nets $inst
}
global_connect

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

set destroyed 0
foreach name [array names touched] {
    if {!$touched($name)} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco_apply.tcl: [llength $changed] cells changed, $moved moved by legalization, wires of $destroyed nets removed"

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rules again
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction, which drops the router's
# patches from the wires: written after it, run ps lost every min-area patch
# and sign-off's routing check found 19,189 min-area misses
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# ------------------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set slow_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_slow.spef
set fast_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_fast.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $slow_spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $fast_spef
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

puts "eco_apply.tcl: after the ECO, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Hold as routed against the plan's figure
set routed_hold [worst_slack -min]
if {$planned_hold ne ""} {
    puts "eco_apply.tcl: hold [format %.4f $routed_hold] ns as routed, $planned_hold ns planned,\
          [format %.4f [expr {$planned_hold - $routed_hold}]] ns lost in the route"
} else {
    puts "eco_apply.tcl: hold [format %.4f $routed_hold] ns as routed, no planned figure in the edit list"
}
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
