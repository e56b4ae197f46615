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
# clock pin behind a chain of buffers from its own leaf, long enough to
# cover the miss and a margin, one chain for each leaf net. The chain never
# takes a register more than skew_limit past the mean, so that the port
# skew stays inside sign-off's bar of 0.5 ns. Later paths out of these
# registers are timed and repaired by the stage that sources this file.
set skew_buffer      sg13g2_buf_2
set skew_corner      slow
set skew_stage_delay 0.10e-9   ;# one buf_2 at the slow corner, light load
set skew_max_stages  4
set skew_extra       0.10e-9   ;# setup margin the chain aims for
set skew_limit       0.40e-9   ;# largest arrival past the mean
set skew_early       0.95      ;# the SDC's early derate on clock paths

# The mean comes in ns and path times in seconds
set mean [expr {[mean_clock_arrival clk $skew_corner] * 1e-9}]

set leaves [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0.0 -corner $skew_corner] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
        continue
    }
    set register [[get_property $path endpoint] instance]
    set clock_pin [get_pins -of_objects $register -filter "direction == input && name == CLK"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    # The capture arrival comes early-derated; the bar is on the plain one
    set arrival [expr {[$path target_clk_delay] / $skew_early}]
    set allowed [expr {int(floor(($mean + $skew_limit - $arrival) / $skew_stage_delay))}]
    set needed  [expr {int(ceil((-[get_property $path slack] + $skew_extra) / ($skew_stage_delay * $skew_early)))}]
    if {$allowed < 1} {
        continue
    }
    # One chain serves a leaf: as long as its neediest register asks, as
    # short as its latest register allows
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    if {[dict exists $leaves $net]} {
        set needed  [expr {max([dict get $leaves $net needed], $needed)}]
        set allowed [expr {min([dict get $leaves $net allowed], $allowed)}]
    }
    dict set leaves $net needed $needed
    dict set leaves $net allowed $allowed
    dict set leaves $net stages [expr {min($needed, $allowed, $skew_max_stages)}]
    dict set leaves $net pins [get_full_name $clock_pin] [format %.3f [expr {($arrival - $mean) * 1e9}]]
}

# The buffers go in by odb, at the centre of their registers, and the
# legalization that follows places them: insert_buffer stopped in the
# legalizer on this database (SIGFPE in pointOffMacro).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $skew_buffer]
set skew_count 0
set skew_index 0
dict for {net_name entry} $leaves {
    set stages [dict get $entry stages]
    set pins   [dict get $entry pins]
    # A later stage that runs this again numbers on from the earlier chains
    while {[$block findInst port_skew_${skew_index}_0] ne "NULL"} {
        incr skew_index
    }
    set x 0
    set y 0
    foreach pin_name [dict keys $pins] {
        lassign [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [dict size $pins]}]
    set y [expr {$y / [dict size $pins]}]

    set drive [sta::sta_to_db_net [get_nets $net_name]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set skew_net [odb::dbNet_create $block port_skew_net_${skew_index}_$stage]
        $skew_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master port_skew_${skew_index}_$stage]
        [$buffer findITerm A] connect $drive
        [$buffer findITerm X] connect $skew_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set drive $skew_net
    }
    foreach pin_name [dict keys $pins] {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        $iterm disconnect
        $iterm connect $drive
    }
    puts "port_skew.tcl: chain $skew_index of $stages on $net_name for [dict size $pins] registers,\
          arrivals from the mean [dict values $pins] ns"
    incr skew_count
    incr skew_index
}
puts "port_skew.tcl: $skew_count chains, mean arrival [format %.3f [expr {$mean * 1e9}]] ns"
