# ==============================================================================
# worst_slack.tcl - worst setup and hold of one mode and corner
# ==============================================================================

# With WORST_DB the project's constraints are read in openroad as sign-off
# reads them. With WORST_NETLIST a hand-off SDC is read in a bare OpenSTA.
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
    # A hand-off SDC must stand alone, so any file it sources is refused
    rename source {}
    proc source {args} {
        error "the hand-off SDC sources $args"
    }
    set ::hme_corner $::env(WORST_CORNER)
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
set out [open $::env(WORST_OUT) w]
puts $out [format "setup %.6f hold %.6f" $setup $hold]
close $out
puts [format "WORST %s setup %.6f hold %.6f" $::env(WORST_CORNER) $setup $hold]
