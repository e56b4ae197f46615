# ==============================================================================
# eco_clock.tcl - ECO plan for register clock pins far from their tree buffer
# ==============================================================================

# Third ECO round, on the routed result of the second. The tree builder
# clusters the afe_clk sinks coarsely, since that tree has only 59 of them,
# and the two flops of the AFE reset synchronizer stand by the reset pin on
# the south edge, about 1.2 mm from the AFE interface's other flops. On run
# rel11d they hung on level-4 nets whose buffers stood beside the AFE
# interface, 1,277 and 1,261 um away, and u_afe.u_afe_reset.release_sync
# read 154 ps of clock-pin slew at the typical corner against sign-off's
# 150 ps (on run rel11c the same flop read 100 ps from a buffer 800 um
# away). flow/clock_leaves.tcl gives such registers a leaf of their own on
# the clk tree only.
#
# Each register clock pin more than ECO_CLOCK_REACH um (Manhattan) from the
# buffer that drives its clock net gets a clock buffer of its own, placed
# midway between that buffer and the register, which halves each wire.
# Registers of one net within 60 um of one another share a buffer. The plan
# is written as edits in the format of eco_plan.tcl, and eco_apply.tcl makes
# them, legalizes the new buffers and routes the touched nets. A plan with
# no edit leaves the database as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(ECO_CLOCK_REACH)] ? $::env(ECO_CLOCK_REACH) : 600}]
set share 60
set buffer_master sg13g2_buf_8
if {[[ord::get_db] findMaster $buffer_master] eq "NULL"} {
    utl::error FLW 941 "eco_clock.tcl: no master $buffer_master"
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins by clock net, with the distance to the net's driver
set far [dict create]
set register_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [eco_centre [$driver getInst]] dx dy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        incr register_pins
        lassign [eco_centre $inst] x y
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
        if {$distance > $reach} {
            dict lappend far [$net getName] [list $inst $x $y $distance]
        }
    }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set out [open $::env(ECO_EDITS) w]
puts $out "# ECO edits written by flow/eco_clock.tcl from [file tail $::env(ECO_INPUT)]; generated, do not edit"

# Stale scan inputs go back onto their chain; any other stale pin stops the
# plan, since nothing tells which net it belongs to
source [file join [file dirname [info script]] stale_pins.tcl]
set stale [yk_stale::find $block]
if {[llength $stale]} {
    set scan_inputs [yk_stale::scan_inputs $block $::env(RESULTS_DIR)/scan_chains.txt]
}
foreach iterm $stale {
    set inst_name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "SCD" || ![dict exists $scan_inputs $inst_name]} {
        utl::error FLW 952 "eco_clock.tcl: $inst_name/$pin points at [[$iterm getNet] getName], which does not hold it"
    }
    puts "eco_clock.tcl: $inst_name/SCD points at [[$iterm getNet] getName], which does not hold it; back on [dict get $scan_inputs $inst_name]"
    puts $out [list connect $inst_name SCD [dict get $scan_inputs $inst_name]]
}
puts $out "# register clock pins beyond $reach um of their tree buffer get a buffer midway"
set index 0
dict for {net_name sinks} $far {
    set net [$block findNet $net_name]
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    lassign [eco_centre [$driver getInst]] dx dy
    # Sinks within the sharing distance of a group's first sink join it
    set groups {}
    foreach sink $sinks {
        lassign $sink inst x y
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex [lindex $groups $g] 0] - gx gy
            if {abs($x - $gx) + abs($y - $gy) <= $share * $dbu} {
                lset groups $g [concat [lindex $groups $g] [list $sink]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $sink]
        }
    }
    foreach group $groups {
        set sx 0
        set sy 0
        foreach sink $group {
            lassign $sink - x y
            incr sx $x
            incr sy $y
        }
        set sx [expr {$sx / [llength $group]}]
        set sy [expr {$sy / [llength $group]}]
        set bx [expr {($dx + $sx) / 2}]
        set by [expr {($dy + $sy) / 2}]
        set name eco_clock_$index
        set new_net eco_clock_net_$index
        puts $out [list add $name $buffer_master $bx $by R0]
        puts $out [list connect $name A $net_name]
        puts $out [list connect $name X $new_net]
        foreach sink $group {
            lassign $sink inst - - distance
            puts $out [list connect [$inst getName] CLK $new_net]
            puts [format "eco_clock.tcl: %-44s %5.0f um from %s, now behind %s" [$inst getName] $distance \
                      [[$driver getInst] getName] $name]
        }
        incr index
    }
}
close $out
puts "eco_clock.tcl: $index clock buffers for [dict size $far] nets, of $register_pins register clock pins"
