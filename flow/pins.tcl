# ==============================================================================
# pins.tcl - port sides and spans from the macro floorplan
# ==============================================================================

# Each interface keeps to its edge, and within the edge to the span of open
# core beside its logic: host pins on the north edge between u_si_im and
# u_ep, AFE pins on the west edge between the two macro rows, trace pins on
# the east edge between u_eq and u_ep, and the south pins between u_sv_im
# and u_eq.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Spans from the placed macros
# ------------------------------------------------------------------------------

proc pin_macro {block name} {
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [regexp "\[./\]${name}\[./\]u_macro\$" [string map {\\ {}} [$inst getName]]]} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 931 "pins.tcl: no macro $name"
}

set si_im [pin_macro $block u_si_im]
set si_re [pin_macro $block u_si_re]
set sv_im [pin_macro $block u_sv_im]
set sv_re [pin_macro $block u_sv_re]
set ep    [pin_macro $block u_ep]
set eq    [pin_macro $block u_eq]

set north_gap [list [$si_im xMax] [$ep xMin]]
set south_gap [list [$sv_im xMax] [$eq xMin]]
set west_span [list [$sv_re yMax] [$si_re yMin]]
set east_span [list [$eq yMax] [$ep yMin]]

# Keep 10 um clear of each macro's side
proc span {side low high} {
    upvar dbu dbu
    return [format "%s:%.2f-%.2f" $side [expr {double($low) / $dbu + 10}] [expr {double($high) / $dbu - 10}]]
}

# ------------------------------------------------------------------------------
# North: host streams
# ------------------------------------------------------------------------------

set host_pins [get_ports {host_rx_data[*] host_rx_first host_rx_valid host_rx_ready host_tx_data[*] host_tx_first host_tx_valid host_tx_ready}]
set_io_pin_constraint -pin_names $host_pins -region [span top {*}$north_gap]

# ------------------------------------------------------------------------------
# West: AFE sample bus
# ------------------------------------------------------------------------------

set afe_pins [get_ports {afe_sample[*] afe_channel[*] afe_strobe}]
set_io_pin_constraint -pin_names $afe_pins -region [span left {*}$west_span]

# ------------------------------------------------------------------------------
# East: engine trace
# ------------------------------------------------------------------------------

set trace_pins [get_ports {trace_issue trace_issue_bin[*] trace_write trace_write_bin[*]}]
set_io_pin_constraint -pin_names $trace_pins -region [span right {*}$east_span]

# ------------------------------------------------------------------------------
# South: clocks, resets and scan
# ------------------------------------------------------------------------------

# Clocks, resets, test controls and the 32 chains share the gap between the
# lane V macros and u_eq, about 180 um for 70 pins.
set afe_chain [expr {[llength [get_ports scan_in*]] - 1}]
set south_pins [get_ports [list afe_clk afe_rst_n "scan_in\[$afe_chain\]" "scan_out\[$afe_chain\]" clk rst_n scan_en test_mode]]
for {set chain 0} {$chain < $afe_chain} {incr chain} {
    lappend south_pins [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set_io_pin_constraint -pin_names $south_pins -region [span bottom {*}$south_gap]

puts "pins.tcl: north [span top {*}$north_gap], west [span left {*}$west_span]"
puts "pins.tcl: east [span right {*}$east_span], south [span bottom {*}$south_gap]"
