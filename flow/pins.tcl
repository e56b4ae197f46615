# ==============================================================================
# pins.tcl - port sides and spans from the macro floorplan
# ==============================================================================

# Each interface keeps to its edge, and within the edge to the span of open
# core beside its logic: host pins above the host interface between the two
# north sandwiches, AFE pins beside the middle band, trace pins beside the tap
# pipeline and the south pins in the gaps between and beside the lane macros.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Spans from the placed macros
# ------------------------------------------------------------------------------

set lane_top   [$core yMin]
set north_low  [$core xMin]
set north_high [$core xMax]
set upper_low  [$core yMax]

set lane_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] < [$core yMax] / 2} {
        set lane_top [expr {max($lane_top, [$box yMax])}]
        lappend lane_boxes [list [$box xMin] [$box xMax]]
    } elseif {[$box xMin] == [$core xMin]} {
        set north_low [expr {max($north_low, [$box xMax])}]
        set upper_low [expr {min($upper_low, [$box yMin])}]
    } else {
        set north_high [expr {min($north_high, [$box xMin])}]
        set upper_low [expr {min($upper_low, [$box yMin])}]
    }
}

# Open stretches of the south edge between the lane sandwiches
set lane_boxes [lsort -integer -index 0 [lsort -unique $lane_boxes]]
set south_open {}
set edge [$core xMin]
foreach span $lane_boxes {
    lassign $span low high
    if {$low - $edge > 20 * $dbu} {
        lappend south_open [list $edge $low]
    }
    set edge [expr {max($edge, $high)}]
}
lappend south_open [list $edge [$core xMax]]

set twiddle_gap [lindex $south_open 0]
set east_gap    [lindex $south_open end]

# Keep 10 um clear of each macro's side
proc span {side low high} {
    upvar dbu dbu
    return [format "%s:%.2f-%.2f" $side [expr {double($low) / $dbu + 10}] [expr {double($high) / $dbu - 10}]]
}

# ------------------------------------------------------------------------------
# North: host streams
# ------------------------------------------------------------------------------

set host_pins [get_ports {host_rx_data[*] host_rx_first host_rx_valid host_rx_ready host_tx_data[*] host_tx_first host_tx_valid host_tx_ready}]
set_io_pin_constraint -pin_names $host_pins -region [span top $north_low $north_high]

# ------------------------------------------------------------------------------
# West: AFE sample bus
# ------------------------------------------------------------------------------

set afe_pins [get_ports {afe_sample[*] afe_channel[*] afe_strobe}]
set_io_pin_constraint -pin_names $afe_pins -region [span left $lane_top $upper_low]

# ------------------------------------------------------------------------------
# East: engine trace
# ------------------------------------------------------------------------------

set trace_pins [get_ports {trace_issue trace_issue_bin[*] trace_write trace_write_bin[*]}]
set_io_pin_constraint -pin_names $trace_pins -region [span right [$core yMin] $lane_top]

# ------------------------------------------------------------------------------
# South: clocks, resets and scan
# ------------------------------------------------------------------------------

# The AFE clock, its reset and its chain (the last) enter in the gap of the
# twiddle column, nearest the AFE interface. The core clock, its reset, the
# test controls and the other chains enter east of the lanes, at the clock root.
set afe_chain  [expr {[llength [get_ports scan_in*]] - 1}]
set afe_south  [get_ports [list afe_clk afe_rst_n "scan_in\[$afe_chain\]" "scan_out\[$afe_chain\]"]]
set core_south [get_ports {clk rst_n scan_en test_mode}]
for {set chain 0} {$chain < $afe_chain} {incr chain} {
    lappend core_south [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}

set_io_pin_constraint -pin_names $afe_south  -region [span bottom {*}$twiddle_gap]
set_io_pin_constraint -pin_names $core_south -region [span bottom {*}$east_gap]

puts "pins.tcl: north [span top $north_low $north_high], west [span left $lane_top $upper_low]"
puts "pins.tcl: east [span right [$core yMin] $lane_top], south [span bottom {*}$twiddle_gap] and [span bottom {*}$east_gap]"
