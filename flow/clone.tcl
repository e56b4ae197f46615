# ==============================================================================
# clone.tcl - high-fanout register cloning on the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLONE_INPUT) 3_place.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A register is cloned when its output reaches at least fanout_min cells
# through the buffer tree of repair_design and its worst path is below
# slack_limit. Setup reads about 0.6 ns worse at global route than here, so
# registers within that margin count as critical. Each copy drives one group
# of about group_size sinks.
set fanout_min  16
set slack_limit 0.60
set group_size  16
set copies_max  4
set chain_limit $::env(SCAN_CHAIN_MAX)

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Leaf loads of a net through buffers, the buffers passed and whether a port
# or a clock pin was met
proc leaf_loads {net} {
    set leaves {}
    set buffers {}
    set blocked 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} {
            set blocked 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$inst isBlock] && [[$iterm getMTerm] getName] eq "A_CLK"} {
                    set blocked 1
                }
                lappend leaves $iterm
            }
        }
    }
    return [list $leaves $buffers $blocked]
}

proc pin_slack {inst pin} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} {
        return 1e9
    }
    set slack [get_property $sta_pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}

proc centre {object} {
    if {[string match *ITerm* $object]} {
        set box [[$object getInst] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the sinks into count groups by repeated cuts across the longer side
proc split_sinks {sinks count} {
    if {$count <= 1 || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex [centre $sink] 0}]
    set ys [lmap sink $sinks {lindex [centre $sink] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]

    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [centre $sink] $axis] $sink]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

    set first_count [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
                   [split_sinks [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A rerun starts again from the list that scan_stitch.tcl wrote
set chain_file   $::env(RESULTS_DIR)/scan_chains.txt
set placed_file  $::env(RESULTS_DIR)/scan_chains_placed.txt
set clone_marker "# clones of clone.tcl stand ahead of their originals"
set handle [open $chain_file r]
if {[string first $clone_marker [read $handle]] >= 0} {
    file copy -force $placed_file $chain_file
}
close $handle

set chain_of [dict create]
set chain_length [dict create]
set chain_lines {}
set handle [open $chain_file r]
while {[gets $handle line] >= 0} {
    lappend chain_lines $line
    if {[lindex $line 0] eq "chain"} {
        set current [lindex $line 1]
        dict set chain_length $current [lindex $line 3]
    } elseif {[string match "  *" $line]} {
        dict set chain_of [string trim $line] $current
    }
}
close $handle

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

set candidates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm D] eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set spare [$inst findITerm Q_N]
    if {$spare ne "NULL" && [$spare getNet] ne "NULL"} {
        continue
    }
    lassign [leaf_loads [$output getNet]] leaves buffers blocked
    if {$blocked} {
        continue
    }
    set fanout 0
    foreach leaf $leaves {
        if {[[$leaf getMTerm] getName] ne "SCD"} {
            incr fanout
        }
    }
    if {$fanout < $fanout_min} {
        continue
    }
    set slack [pin_slack $inst Q]
    if {$slack >= $slack_limit} {
        continue
    }
    lappend candidates [list $slack $inst $leaves $buffers]
}
set candidates [lsort -real -index 0 $candidates]
puts "clone.tcl: [llength $candidates] registers with fanout of $fanout_min or more and slack under $slack_limit ns"

# ------------------------------------------------------------------------------
# Cloning
# ------------------------------------------------------------------------------

set records {}
set clones_of [dict create]
set clone_total 0
set removed_buffers 0

foreach candidate $candidates {
    lassign $candidate slack inst leaves buffers
    set name   [$inst getName]
    set master [$inst getMaster]

    # The clones join the original's chain ahead of it, so the chain must have
    # room for them
    if {![dict exists $chain_of $name]} {
        puts "clone.tcl: $name skipped, in no scan chain"
        continue
    }
    set chain [dict get $chain_of $name]

    set scan_loads {}
    set functional {}
    foreach leaf $leaves {
        if {[[$leaf getMTerm] getName] eq "SCD"} {
            lappend scan_loads $leaf
        } else {
            lappend functional $leaf
        }
    }
    set count [expr {min($copies_max, int(ceil(double([llength $functional]) / $group_size)))}]
    if {$count < 2} {
        continue
    }
    if {[dict get $chain_length $chain] + $count - 1 > $chain_limit} {
        puts "clone.tcl: $name skipped, chain $chain is full"
        continue
    }

    # The original keeps the group nearest to it
    set groups [split_sinks $functional $count]
    lassign [centre $inst] home_x home_y
    set nearest 0
    set best 1e30
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set gx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex [centre $sink] 0}]] / double([llength $group])}]
        set gy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex [centre $sink] 1}]] / double([llength $group])}]
        set distance [expr {abs($gx - $home_x) + abs($gy - $home_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
    }

    # Old buffer tree out, every sink back on a register output
    set net [[$inst findITerm Q] getNet]
    foreach leaf $leaves {
        $leaf disconnect
    }
    set buffered {}
    foreach buffer $buffers {
        lappend buffered [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        incr removed_buffers
    }
    foreach dead $buffered {
        if {$dead ne "NULL" && [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
            odb::dbNet_destroy $dead
        }
    }
    foreach leaf [concat $scan_loads [lindex $groups $nearest]] {
        $leaf connect $net
    }

    set copies [list $inst]
    set fanouts [list [llength [lindex $groups $nearest]]]
    set number 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $nearest} {
            continue
        }
        incr number
        set group [lindex $groups $index]
        set clone [odb::dbInst_create $block $master "${name}_clone$number"]

        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "SCD" && [$iterm getNet] ne "NULL"} {
                [$clone findITerm $pin] connect [$iterm getNet]
            }
        }

        # Scan: the clone shifts into the original, so the chain gains one
        # flop and keeps its ends
        set scan_in [[$inst findITerm SCD] getNet]
        set clone_net [odb::dbNet_create $block "${name}_clone${number}_q"]
        [$clone findITerm Q] connect $clone_net
        [$clone findITerm SCD] connect $scan_in
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $clone_net

        foreach leaf $group {
            $leaf connect $clone_net
        }

        # Three quarters of the way from the original to its group
        set gx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex [centre $sink] 0}]] / double([llength $group])}]
        set gy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex [centre $sink] 1}]] / double([llength $group])}]
        set x [expr {round($home_x + 0.75 * ($gx - $home_x) - [$master getWidth] / 2)}]
        set y [expr {round($home_y + 0.75 * ($gy - $home_y) - [$master getHeight] / 2)}]
        $clone setOrient [$inst getOrient]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED

        lappend copies $clone
        lappend fanouts [llength $group]
        incr clone_total
        dict incr chain_length $chain
        dict lappend clones_of $name [$clone getName]
    }
    lappend records [list $name [$master getName] [llength $functional] $fanouts $slack $copies]
}
puts "clone.tcl: $clone_total clones of [llength $records] registers, $removed_buffers tree buffers removed"

# ------------------------------------------------------------------------------
# Buffering and legalization
# ------------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
repair_design_helper

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

proc worst_of {names} {
    set worst 1e9
    foreach name $names {
        set worst [expr {min($worst, [pin_slack [[ord::get_db_block] findInst $name] Q])}]
    }
    return $worst
}

set cloned_slack {}
foreach item $records {
    lappend cloned_slack [worst_of [lmap copy [lindex $item 5] {$copy getName}]]
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# The new trees come from repair_design with small buffers, so the setup
# repair of the placement stage runs again on them
report_worst_slack -max
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

# The list without clones stays beside the placed database it belongs to
file copy -force $chain_file $placed_file
set handle [open $chain_file w]
puts $handle $clone_marker
foreach line $chain_lines {
    if {[lindex $line 0] eq "chain"} {
        set index [lindex $line 1]
        puts $handle [regsub {^(chain \S+ \S+ )\S+} $line "\\1[dict get $chain_length $index]"]
        continue
    }
    set flop [string trim $line]
    if {[string match "  *" $line] && [dict exists $clones_of $flop]} {
        foreach clone [dict get $clones_of $flop] {
            puts $handle "  $clone"
        }
    }
    puts $handle $line
}
close $handle

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $::env(CLONE_RECORD) w]
puts $record "# Worst slack at the sinks of each register and its clones, in ns: before cloning,"
puts $record "# after cloning and legalization, and after the setup repair that follows."
puts $record [format "# %-58s %6s %-12s %8s %8s %8s" register fanout "per copy" before cloned repaired]
set worst_before 1e9
set worst_after 1e9
foreach item $records cloned $cloned_slack {
    lassign $item name master fanout fanouts slack copies
    set after [worst_of [lmap copy $copies {$copy getName}]]
    set worst_before [expr {min($worst_before, $slack)}]
    set worst_after  [expr {min($worst_after, $after)}]
    puts $record [format "  %-58s %6d %-12s %8.3f %8.3f %8.3f" $name $fanout [join $fanouts /] $slack $cloned $after]
}
if {[llength $records] == 0} {
    puts $record "# 0 registers, 0 clones: no register had its worst sink slack below the limit"
} else {
    puts $record [format "# %d registers, %d clones, worst sink slack %.3f ns before and %.3f ns after repair" \
        [llength $records] $clone_total $worst_before $worst_after]
}
puts $record [format "# design setup wns %.3f ns, tns %.3f ns after the stage" [worst_slack -max] [total_negative_slack -max]]
close $record

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/$::env(CLONE_OUTPUT)
