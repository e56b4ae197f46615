# ==============================================================================
# port_skew.tcl - port capture registers clocked at the mean
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, so a
# register that captures from an input port and is clocked ahead of the mean
# loses that lead from its budget. On the first routed layout of the macro
# rows the host registers were clocked 0.32 ns ahead of the mean and
# host_tx_ready missed by 0.14 ns. Each such register with a setup miss gets
# its clock pin behind a buffer of its own leaf, one buffer for each leaf net.
set skew_buffer   sg13g2_buf_2
set skew_min_lead 0.10e-9
set skew_corner   slow

# The mean comes in ns and path times in seconds
set mean [expr {[mean_clock_arrival clk $skew_corner] * 1e-9}]

set leaves [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0.0 -corner $skew_corner] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
        continue
    }
    set lead [expr {$mean - [$path target_clk_delay]}]
    if {$lead < $skew_min_lead} {
        continue
    }
    set register [[get_property $path endpoint] instance]
    set clock_pin [get_pins -of_objects $register -filter "direction == input && name == CLK"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set net [get_nets -of_objects $clock_pin]
    dict set leaves [get_full_name $net] [get_full_name $clock_pin] [format %.3f [expr {$lead * 1e9}]]
}

# The buffer goes in by odb, at the centre of its registers, and the
# legalization that follows places it: insert_buffer stopped in the
# legalizer on this database (SIGFPE in pointOffMacro).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $skew_buffer]
set skew_count 0
dict for {net_name pins} $leaves {
    set leaf [sta::sta_to_db_net [get_nets $net_name]]
    set skew_net [odb::dbNet_create $block port_skew_net_$skew_count]
    $skew_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master port_skew_$skew_count]
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $skew_net
    set x 0
    set y 0
    foreach pin_name [dict keys $pins] {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        $iterm disconnect
        $iterm connect $skew_net
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    $buffer setLocation [expr {$x / [dict size $pins]}] [expr {$y / [dict size $pins]}]
    $buffer setPlacementStatus PLACED
    puts "port_skew.tcl: port_skew_$skew_count on $net_name for [dict size $pins] registers, leads [dict values $pins] ns"
    incr skew_count
}
puts "port_skew.tcl: $skew_count skew buffers, mean arrival [format %.3f [expr {$mean * 1e9}]] ns"
