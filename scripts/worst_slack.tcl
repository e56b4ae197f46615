# ==============================================================================
# worst_slack.tcl - worst setup and hold of one mode and corner
# ==============================================================================

# With WORST_DB the project's constraints are read in openroad as sign-off
# reads them. With WORST_NETLIST a hand-off SDC is read in a bare OpenSTA,
# after it has been held to plain SDC with a reason above every exception.
foreach name {WORST_LIBS WORST_SPEF WORST_SDC WORST_CORNER WORST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
set handoff [expr {![info exists ::env(WORST_DB)] || $::env(WORST_DB) eq ""}]

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(WORST_LIBS) {
    read_liberty $lib
}
if {$handoff} {
    read_verilog $::env(WORST_NETLIST)
    link_design yorktona_hme
} else {
    read_db $::env(WORST_DB)
}
read_spef $::env(WORST_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {$handoff} {
    set channel [open $::env(WORST_SDC)]
    set text [read $channel]
    close $channel

    # A hand-off SDC is read first in an interpreter that knows only SDC
    # commands and object queries, so a variable, a Tcl command or a
    # sourced file stops the check before OpenSTA's Tcl can run it
    set plain [interp create -safe]
    foreach command [$plain eval {info commands}] {
        $plain hide $command
    }
    $plain invokehidden namespace delete {*}[$plain invokehidden namespace children ::]
    foreach command {
        all_clocks all_inputs all_outputs all_registers current_design current_instance get_cells
        get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
        create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
        set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
        set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
        set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition
        set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
        set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
        set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
        set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
        set_propagated_clock set_resistance set_sense set_timing_derate set_units
        set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    } {
        interp alias $plain $command {} concat $command
    }

    # Every exception has its reason in the comment line right above it
    set exceptions {set_case_analysis set_clock_groups set_disable_timing set_false_path
                    set_max_delay set_min_delay set_multicycle_path}
    set number 0
    set command ""
    set comment 0
    foreach line [split $text \n] {
        incr number
        if {$command eq ""} {
            set start $number
            set reasoned $comment
        }
        set comment [string match #* [string trim $line]]
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        set name [lindex [split [string trim $command]] 0]
        if {$name in $exceptions && !$reasoned} {
            puts "FAIL $::env(WORST_SDC) line $start: $name without a written reason"
            exit 1
        }
        if {[catch {$plain eval $command} message]} {
            puts "FAIL $::env(WORST_SDC) line $start: not plain SDC: $message"
            exit 1
        }
        set command ""
    }

    if {[catch {read_sdc $::env(WORST_SDC)} message]} {
        puts "FAIL $::env(WORST_SDC): $message"
        exit 1
    }
} else {
    unset -nocomplain ::env(FLOW_SCAN_FREE)
    set ::clock_tree_built 1
    source $::env(WORST_SDC)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    read_spef $::env(WORST_SPEF)
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]

# Worst slack of the paths from and to the ports. A port delay of another
# corner moves these by about a nanosecond and rarely moves the worst slack.
set port {}
foreach side {max min} {
    set worst 1e30
    foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
            set worst [expr {min($worst, [$end slack] * 1e9)}]
        }
    }
    if {$worst == 1e30} {
        puts "FAIL $::env(WORST_SDC): no $side path at a port"
        exit 1
    }
    lappend port $worst
}
lassign $port port_setup port_hold

set out [open $::env(WORST_OUT) w]
puts $out [format "setup %.6f hold %.6f port_setup %.6f port_hold %.6f" $setup $hold $port_setup $port_hold]
close $out
puts [format "WORST %s setup %.6f hold %.6f port setup %.6f port hold %.6f" \
          $::env(WORST_CORNER) $setup $hold $port_setup $port_hold]
