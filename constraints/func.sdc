# ==============================================================================
# func.sdc - functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 7.52   [get_ports clk]
create_clock -name afe_clk -period 122.07 [get_ports afe_clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The flow sets FLOW_SCAN_FREE and leaves scan_en free, so that hold repair
# also sees the shift paths. Sign-off reads this file without it.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
}

# Functional mode: reset synchronizers in use. The flow holds test_mode too,
# because the bypass would put rst_n under the 5 ns reset bound on its
# way to every register, a path that only shift mode has (bound 20 ns there).
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Electrical environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]
set_max_fanout   24                            [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: host packet streams, north edge
# ------------------------------------------------------------------------------

set host_inputs  [get_ports {host_rx_data[*] host_rx_first host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_tx_data[*] host_tx_first host_tx_valid host_rx_ready}]

set_input_delay  {*}[at_mean_arrival clk] -max 4.9 $host_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0.0 $host_inputs
set_output_delay {*}[at_mean_arrival clk] -max 4.9 $host_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $host_outputs

# ------------------------------------------------------------------------------
# clk: engine trace, east edge
# ------------------------------------------------------------------------------

# The SoC debug block registers the trace next to the east edge, so half a
# period is left outside
set trace_outputs [get_ports {trace_issue trace_issue_bin[*] trace_write trace_write_bin[*]}]

set_output_delay {*}[at_mean_arrival clk] -max 3.76 $trace_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0  $trace_outputs

# ------------------------------------------------------------------------------
# clk and afe_clk: scan ports, south edge
# ------------------------------------------------------------------------------

# The last chain shifts on afe_clk and all others on clk. The tester side
# takes 40% of the period each way
set afe_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $afe_chain} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set afe_scan_input  [get_ports "scan_in\[$afe_chain\]"]
set afe_scan_output [get_ports "scan_out\[$afe_chain\]"]

set_input_delay  {*}[at_mean_arrival clk]     -max 3.0  $core_scan_inputs
set_input_delay  {*}[at_mean_arrival clk]     -min 0.0  $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk]     -max 3.0  $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk]     -min 0.0  $core_scan_outputs
set_input_delay  {*}[at_mean_arrival afe_clk] -max 48.8 $afe_scan_input
set_input_delay  {*}[at_mean_arrival afe_clk] -min 0.0  $afe_scan_input
set_output_delay {*}[at_mean_arrival afe_clk] -max 48.8 $afe_scan_output
set_output_delay {*}[at_mean_arrival afe_clk] -min 0.0  $afe_scan_output

# ------------------------------------------------------------------------------
# afe_clk: sample bus, west edge
# ------------------------------------------------------------------------------

set afe_inputs [get_ports {afe_sample[*] afe_channel[*] afe_strobe}]

set_input_delay {*}[at_mean_arrival afe_clk] -max 55.0 $afe_inputs
set_input_delay {*}[at_mean_arrival afe_clk] -min 0.0  $afe_inputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through reset
# synchronizers. Bound the wire to the synchronizers (and, in test mode, to
# every register) without a hold check against either clock
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n afe_rst_n}]
# Asynchronous input: no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n afe_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and afe_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous, and data crosses only from afe_clk to clk: a
# request toggle into a synchronizer and a word held until the toggle is
# seen. Each path is bounded to one core period and has no hold relation
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks afe_clk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks clk]
