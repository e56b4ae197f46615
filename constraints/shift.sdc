# ==============================================================================
# shift.sdc - scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name afe_clk -period 40.0 [get_ports afe_clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, rst_n reaches the registers
set_case_analysis 1 [get_ports test_mode]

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
# clk and afe_clk: scan ports, south edge
# ------------------------------------------------------------------------------

set afe_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $afe_chain} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set afe_scan_input  [get_ports "scan_in\[$afe_chain\]"]
set afe_scan_output [get_ports "scan_out\[$afe_chain\]"]

set_input_delay  {*}[at_mean_arrival clk]     -max 16.0 $core_scan_inputs
set_input_delay  {*}[at_mean_arrival clk]     -min 0.0  $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk]     -max 16.0 $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk]     -min 0.0  $core_scan_outputs
set_input_delay  {*}[at_mean_arrival afe_clk] -max 16.0 $afe_scan_input
set_input_delay  {*}[at_mean_arrival afe_clk] -min 0.0  $afe_scan_input
set_output_delay {*}[at_mean_arrival afe_clk] -max 16.0 $afe_scan_output
set_output_delay {*}[at_mean_arrival afe_clk] -min 0.0  $afe_scan_output

# ------------------------------------------------------------------------------
# Functional ports, held to the same shares of the shift period
# ------------------------------------------------------------------------------

set host_inputs   [get_ports {host_rx_data[*] host_rx_first host_rx_valid host_tx_ready}]
set host_outputs  [get_ports {host_tx_data[*] host_tx_first host_tx_valid host_rx_ready}]
set trace_outputs [get_ports {trace_issue trace_issue_bin[*] trace_write trace_write_bin[*]}]
set afe_inputs    [get_ports {afe_sample[*] afe_channel[*] afe_strobe}]

set_input_delay  {*}[at_mean_arrival clk]     -max 26.0 $host_inputs
set_input_delay  {*}[at_mean_arrival clk]     -min 0.0  $host_inputs
set_output_delay {*}[at_mean_arrival clk]     -max 26.0 $host_outputs
set_output_delay {*}[at_mean_arrival clk]     -min 0.0  $host_outputs
set_output_delay {*}[at_mean_arrival clk]     -max 20.0 $trace_outputs
set_output_delay {*}[at_mean_arrival clk]     -min 0.0  $trace_outputs
set_input_delay  {*}[at_mean_arrival afe_clk] -max 18.0 $afe_inputs
set_input_delay  {*}[at_mean_arrival afe_clk] -min 0.0  $afe_inputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# In test mode rst_n reaches every register through the synchronizer bypass;
# the bound covers that tree with half a shift period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n afe_rst_n}]
# Asynchronous input: no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n afe_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and afe_clk
# ------------------------------------------------------------------------------

# The tester drives the two clocks apart. The crossings from afe_clk to clk
# keep a bound of one shift period and no hold relation
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks afe_clk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks clk]
