# ==============================================================================
# handoff_sdc.tcl - resolved constraints of one mode and corner
# ==============================================================================

foreach name {HANDOFF_DB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Project constraints, read as sign-off reads them
# ------------------------------------------------------------------------------

# The flow's scan_en release must not leak into a hand-off view
unset -nocomplain ::env(FLOW_SCAN_FREE)

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# The mean arrival left each net's reduced model behind, so the parasitics
# are read again before anything is timed
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Constraints as the timer holds them
# ------------------------------------------------------------------------------

set_cmd_units -time ns -capacitance pF
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT).sdc

# ------------------------------------------------------------------------------
# Clock arrival at every reference pin
# ------------------------------------------------------------------------------

# One line per reference pin and clock edge: pin, edge, early and late
# arrival in ns after the edge, as a port delay with -reference_pin takes it
set text [read [set channel [open $::env(HANDOFF_OUT).sdc]]]
close $channel
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]

# Both searches must have run before the clock paths can be read
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set out [open $::env(HANDOFF_OUT).arrival w]
foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach edge {rise fall} {
        set times {}
        foreach side {min max} {
            set found [::clock_arrival::edges $vertex $edge $side]
            if {[dict size $found] != 1} {
                puts "FAIL reference $name: [dict size $found] clock arrivals for $edge $side"
                exit 1
            }
            lappend times [format %.6f [expr {[lindex [dict values $found] 0] * 1e9}]]
        }
        puts $out [list $name $edge {*}$times]
    }
}
close $out

puts "handoff_sdc: [llength $references] reference pins written to $::env(HANDOFF_OUT).arrival"
