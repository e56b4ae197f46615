# ==============================================================================
# port_skew.tcl - port capture registers clocked after the mean
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, and the
# input delay's clock takes the late derate of 1.05 while the capturing
# register's clock takes the early one of 0.95, with no common path to
# credit back. At a latency of 2.7 ns at the slow corner that costs every
# input port path 0.27 ns. On run rc the host registers behind host_tx_ready
# were the only endpoints that failed at global route (-0.42 ns), through a
# fan-out of 75 load enables that the port budget leaves 1.8 ns for.
#
# Each register that captures from an input port with a setup miss gets its
# clock pin behind a chain of buffers from its own leaf, one chain for each
# leaf net. Later paths out of these registers are timed and repaired by the
# stage that sources this file.

# ------------------------------------------------------------------------------
# Bound on the chains
# ------------------------------------------------------------------------------

# Sign-off holds every port register within 0.5 ns of the mean arrival of
# all register clock pins but the macros', each taken midway between its
# early and late latency. mean_clock_arrival from the sign-off Tcl that the
# SDC sources computes exactly that mean, and the chains are measured against
# it once they are built. The mean moves between this stage and sign-off
# only with the parasitics: run ps read 2.667 ns here and on its final
# database with placement estimates, and 2.344 ns on that database with the
# extracted SPEF. The tree shrinks by 12% with extraction while a chain of
# buffers does not, and the legalization and repairs that follow spread the
# buffers of a chain, so a chained register drifts later against the mean.
# The largest drift on run ps was 0.105 ns, from +0.347 ns as measured here
# to +0.452 ns at sign-off (clknet_leaf_365_clk_regs), 0.060 ns of it from
# placement and 0.045 ns from extraction. The chains are held to 0.38 ns,
# which leaves a margin of 0.12 ns below the bar.
set skew_buffer      sg13g2_buf_2
set skew_corner      slow
set skew_stage_delay 0.10e-9   ;# first guess for one buf_2; the built chain is timed
set skew_max_stages  4
set skew_extra       0.10e-9   ;# setup margin the chain aims for
set skew_bar         0.50e-9   ;# sign-off's port skew bar in a block with macros
set skew_margin      0.12e-9
set skew_limit       [expr {$skew_bar - $skew_margin}]
set skew_early       0.95      ;# the SDC's early derate on clock paths

# Clock arrival of a register pin as sign-off takes it, in seconds
proc port_skew_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
}

# The mean comes in ns and path times in seconds
set mean [expr {[mean_clock_arrival clk $skew_corner] * 1e-9}]

# ------------------------------------------------------------------------------
# Failing input port paths
# ------------------------------------------------------------------------------

set leaves [dict create]
set failing 0
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0 -corner $skew_corner] {
    incr failing
    set register [[get_property $path endpoint] instance]
    set clock_pin [get_pins -of_objects $register -filter "direction == input && name == CLK"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set arrival [port_skew_arrival $clock_pin $skew_corner]
    set allowed [expr {int(floor(($mean + $skew_limit - $arrival) / $skew_stage_delay))}]
    set needed  [expr {int(ceil((-[get_property $path slack] + $skew_extra) / ($skew_stage_delay * $skew_early)))}]
    if {$allowed < 1} {
        continue
    }
    # One chain serves a leaf: as long as its neediest register asks, as
    # short as its latest register allows
    set leaf [get_nets -of_objects $clock_pin]
    set net [get_full_name $leaf]
    set pins [list [get_full_name $clock_pin]]
    if {[dict exists $leaves $net]} {
        set needed  [expr {max([dict get $leaves $net needed], $needed)}]
        set allowed [expr {min([dict get $leaves $net allowed], $allowed)}]
        set pins    [concat [dict get $leaves $net pins] $pins]
    }
    dict set leaves $net needed $needed
    dict set leaves $net allowed $allowed
    dict set leaves $net stages [expr {min($needed, $allowed, $skew_max_stages)}]
    dict set leaves $net drive [sta::sta_to_db_net $leaf]
    dict set leaves $net pins $pins
}

if {[dict size $leaves] == 0} {
    puts "port_skew.tcl: $failing input port paths miss setup at the $skew_corner corner, no chain added,\
          mean arrival [format %.3f [expr {$mean * 1e9}]] ns"
    return
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The buffers go in by odb, at the centre of their registers, and the
# legalization that follows places them: insert_buffer stopped in the
# legalizer on this database (SIGFPE in pointOffMacro).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $skew_buffer]
set chains [dict create]
set skew_index 0
dict for {net_name entry} $leaves {
    set pins [lsort -unique [dict get $entry pins]]
    # A later stage that runs this again numbers on from the earlier chains
    while {[$block findInst port_skew_${skew_index}_0] ne "NULL"} {
        incr skew_index
    }
    set x 0
    set y 0
    foreach pin_name $pins {
        lassign [[[sta::sta_to_db_pin [sta::find_pin $pin_name]] getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set drive [dict get $entry drive]
    set buffers {}
    for {set stage 0} {$stage < [dict get $entry stages]} {incr stage} {
        set skew_net [odb::dbNet_create $block port_skew_net_${skew_index}_$stage]
        $skew_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master port_skew_${skew_index}_$stage]
        [$buffer findITerm A] connect $drive
        [$buffer findITerm X] connect $skew_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set drive $skew_net
    }
    foreach pin_name $pins {
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
        $iterm disconnect
        $iterm connect $drive
    }
    dict set chains $skew_index leaf $net_name
    dict set chains $skew_index pins $pins
    dict set chains $skew_index buffers $buffers
    incr skew_index
}

# ------------------------------------------------------------------------------
# Chains timed against the mean, trimmed to the bound
# ------------------------------------------------------------------------------

# The stage delay above is a guess, and the chains move the mean a little
# themselves. Every chain is timed as built, and one whose latest register
# lies past the bound loses its last buffer, until none does.
for {set round 0} {$round <= $skew_max_stages} {incr round} {
    estimate_parasitics -placement
    set mean [expr {[mean_clock_arrival clk $skew_corner] * 1e-9}]
    set trimmed 0
    dict for {index chain} $chains {
        set offsets {}
        foreach pin_name [dict get $chain pins] {
            lappend offsets [expr {[port_skew_arrival [sta::find_pin $pin_name] $skew_corner] - $mean}]
        }
        dict set chains $index offsets $offsets
        set buffers [dict get $chain buffers]
        if {[tcl::mathfunc::max {*}$offsets] <= $skew_limit || [llength $buffers] == 0} {
            continue
        }
        set last [lindex $buffers end]
        set drive [[$last findITerm A] getNet]
        set skew_net [[$last findITerm X] getNet]
        foreach pin_name [dict get $chain pins] {
            set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
            $iterm disconnect
            $iterm connect $drive
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $skew_net
        dict set chains $index buffers [lrange $buffers 0 end-1]
        incr trimmed
    }
    if {$trimmed == 0} {
        break
    }
    puts "port_skew.tcl: $trimmed chains shortened by one buffer"
}

set skew_count 0
set skew_registers 0
set latest 0
dict for {index chain} $chains {
    set stages [llength [dict get $chain buffers]]
    set offsets [dict get $chain offsets]
    puts "port_skew.tcl: chain $index of $stages on [dict get $chain leaf] for [llength $offsets] registers,\
          arrivals from the mean [lmap offset $offsets {format %.3f [expr {$offset * 1e9}]}] ns"
    if {$stages > 0} {
        incr skew_count
        incr skew_registers [llength $offsets]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$offsets])}]
    }
}
puts "port_skew.tcl: $failing input port paths miss setup, $skew_count chains on $skew_registers registers,\
      latest [format %.3f [expr {$latest * 1e9}]] ns after the mean of [format %.3f [expr {$mean * 1e9}]] ns\
      (bound [format %.2f [expr {$skew_limit * 1e9}]] ns)"
