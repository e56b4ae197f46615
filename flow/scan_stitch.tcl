# ==============================================================================
# scan_stitch.tcl - scan chains stitched by location
# ==============================================================================

# One chain for each scan_in port. The last holds the afe_clk registers and
# the others the clk registers, gated ones included. Each clk chain covers one
# vertical strip of the core: it climbs the strip's western half and comes
# down its eastern half, so that both ends lie near the scan pins on the south
# edge. execute_dft_plan is not used, since it mixes clocks in a chain without
# lockup latches and may end a chain on a synchronizer.
set block [ord::get_db_block]

set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_count
    }
}
set chain_limit $::env(SCAN_CHAIN_MAX)
set afe_chain   [expr {$chain_count - 1}]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

proc scan_flops_of {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

set core_flops [scan_flops_of clk]
set afe_flops  [scan_flops_of afe_clk]

set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        incr scan_total
    }
}
if {[llength $core_flops] + [llength $afe_flops] != $scan_total} {
    utl::error FLW 911 "scan_stitch.tcl: [llength $core_flops] clk and [llength $afe_flops] afe_clk flops of $scan_total scan flops"
}
if {[llength $afe_flops] > $chain_limit} {
    utl::error FLW 912 "scan_stitch.tcl: [llength $afe_flops] afe_clk flops exceed one chain"
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# A first stage takes its D from a register of the other clock or from a
# constant, and feeds only the second stage. No chain may end on one, since the
# scan output would then load the synchronizer.
proc driver_through_buffers {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

proc first_stages {flops others} {
    set foreign [dict create]
    foreach inst $others {
        dict set foreign [$inst getName] 1
    }
    set found [dict create]
    foreach inst $flops {
        set driver [driver_through_buffers [$inst findITerm D]]
        if {$driver eq "NULL"} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[dict exists $foreign [$driver getName]] || [string match sg13g2_tie* $master]} {
            dict set found [$inst getName] 1
        }
    }
    return $found
}

set core_first [first_stages $core_flops $afe_flops]
set afe_first  [first_stages $afe_flops $core_flops]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the western half of a strip, down its eastern half
proc strip_order {flops} {
    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[centre $inst] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set half   [expr {[llength $placed] / 2}]
    set west   [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set east   [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    return [lmap item [concat $west $east] {lindex $item 2}]
}

# A register whose reset pin is tied off holds an unknown value after reset.
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 0
    }
    set driver [driver_through_buffers $reset]
    return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# The scan ports are port paths, and sign-off holds every port register within
# 0.5 ns of the mean clock arrival. The gated subtrees lie furthest from the
# mean (on run rel11 the bin engine subtree arrived up to 0.61 ns after it at
# the slow corner, and 20 of the 32 chains began or ended there), so both ends
# of a chain are taken from the flops on the free-running clock net, where the
# tree is balanced against the mean. A flop is free-running when its clock pin
# is on the clock port's own net, before the tree is built.
proc free_running {inst clock_net} {
    set pin [$inst findITerm CLK]
    return [expr {$pin ne "NULL" && [$pin getNet] eq $clock_net}]
}

# A chain ends on the last flop before its end that has a reset, is no
# synchronizer first stage and is on the free-running clock, which moves to
# the end. The scan output then reads a known value once reset has been
# applied, and never loads a synchronizer. A chain begins on the first flop on
# the free-running clock, which moves to the front.
proc fix_chain_end {chain first clock_net} {
    set end -1
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![dict exists $first [$inst getName]] && [has_reset $inst] && [free_running $inst $clock_net]} {
            set end $index
            break
        }
    }
    if {$end < 0} {
        utl::error FLW 913 "scan_stitch.tcl: a chain holds no free-running flop with a reset that is not a synchronizer first stage"
    }
    set inst [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    lappend chain $inst

    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set inst [lindex $chain $index]
        if {[free_running $inst $clock_net]} {
            set chain [lreplace $chain $index $index]
            return [linsert $chain 0 $inst]
        }
    }
    utl::error FLW 915 "scan_stitch.tcl: a chain holds no free-running flop to begin on"
}

# A strip with fewer than two free-running flops with a reset borrows them
# from the nearest strip that can spare one, taking the donor's flop that lies
# nearest to the borrowing strip
proc free_count {strip clock_net} {
    set n 0
    foreach inst $strip {
        if {[free_running $inst $clock_net] && [has_reset $inst]} {
            incr n
        }
    }
    return $n
}

proc lend_free {strips clock_net} {
    set count [llength $strips]
    for {set chain 0} {$chain < $count} {incr chain} {
        while {[free_count [lindex $strips $chain] $clock_net] < 2} {
            set strip [lindex $strips $chain]
            set best -1
            for {set distance 1} {$distance < $count && $best < 0} {incr distance} {
                foreach other [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
                    if {$other >= 0 && $other < $count && [free_count [lindex $strips $other] $clock_net] >= 3} {
                        set best $other
                        break
                    }
                }
            }
            if {$best < 0} {
                utl::error FLW 916 "scan_stitch.tcl: no strip can lend a free-running flop to chain $chain"
            }
            set x 0
            foreach inst $strip {
                incr x [lindex [centre $inst] 0]
            }
            set x [expr {$x / max(1, [llength $strip])}]
            set donor [lindex $strips $best]
            set pick -1
            for {set index 0} {$index < [llength $donor]} {incr index} {
                set inst [lindex $donor $index]
                if {![free_running $inst $clock_net] || ![has_reset $inst]} {
                    continue
                }
                set gap [expr {abs([lindex [centre $inst] 0] - $x)}]
                if {$pick < 0 || $gap < $pick_gap} {
                    set pick $index
                    set pick_gap $gap
                }
            }
            set inst [lindex $donor $pick]
            lset strips $best [lreplace $donor $pick $pick]
            lset strips $chain [concat $strip [list $inst]]
            puts "scan_stitch.tcl: chain $chain borrows [$inst getName] from chain $best"
        }
    }
    return $strips
}

# Strips of equal flop count, west to east
set core_chains [expr {$chain_count - 1}]
set per_chain   [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
if {$per_chain > $chain_limit} {
    utl::error FLW 914 "scan_stitch.tcl: $per_chain clk flops a chain exceed $chain_limit"
}

set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]

set clk_net [[$block findBTerm clk] getNet]
set afe_net [[$block findBTerm afe_clk] getNet]

set strips {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend strips [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
set strips [lend_free $strips $clk_net]

set chains {}
foreach strip $strips {
    if {[llength $strip] > $chain_limit} {
        utl::error FLW 917 "scan_stitch.tcl: [llength $strip] clk flops a chain exceed $chain_limit"
    }
    lappend chains [fix_chain_end [strip_order $strip] $core_first $clk_net]
}
lappend chains [fix_chain_end [strip_order $afe_flops] $afe_first $afe_net]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Frees a scan_out port from the tie cell that the RTL left on it, and removes
# the tie or buffer chain once it drives nothing else
proc free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set master [[$driver getMaster] getName]
        set next "NULL"
        if {[string match sg13g2_buf_* $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {![string match sg13g2_tie* $master]} {
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain == $afe_chain ? "afe_clk" : "clk"}]

    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set source [$input_term getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_term connect $source
    }
    foreach inst $flops {
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
            $data disconnect
        }
        $data connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $source
        }
    }

    set output_term [$block findBTerm "scan_out\[$chain\]"]
    free_output $output_term
    $output_term connect $source

    puts $listing "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $flops {
        puts $listing "  [$inst getName]"
    }
    puts "scan_stitch.tcl: chain $chain on $clock, [llength $flops] flops"
}
close $listing
