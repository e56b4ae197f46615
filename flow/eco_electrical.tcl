# ==============================================================================
# eco_electrical.tcl - slew and capacitance misses left by repair_design
# ==============================================================================

# repair_design judges a net by its own estimate, so on the routed design it
# left nets whose extracted load breaks the limits: on run rows 8 slew and
# 17 capacitance misses remained after it, among them SRAM A_DOUT pins at the
# fast corner. This procedure reads the misses from the timer, which holds
# the extracted parasitics of every unchanged net, and mends each net:
#   - a driver with a larger size of the same cell is sized up one step;
#   - any other driver (a macro pin, a register or a gate of one size only)
#     gets a buffer beside its output, which takes over every load.
# It repeats until no miss is left or a round changes nothing. The edits are
# made in the planning session and reach the edit list like the resizer's.

namespace eval yk_eco {
    variable buffer_master sg13g2_buf_8
    variable dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    variable buffered {}
    variable serial 0
}

# The next larger drive of a cell named BASE_N, or "" where there is none
proc yk_eco::next_size {master} {
    variable dont_use
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] - base size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp {^(.*)_([0-9]+)$} [$other getName] - other_base other_size]
                && $other_base eq $base && $other_size > $size
                && [$other getName] ni $dont_use
                && ($best eq "" || $other_size < $best_size)} {
                set best $other
                set best_size $other_size
            }
        }
    }
    return $best
}

# Driver pins of the nets that break a slew or capacitance limit at any
# corner, as odb pins. Names are looked up in odb, since register and bus
# names hold characters that the timer's name patterns would read as
# wildcards.
proc yk_eco::violating_drivers {block} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line - pin_name]} {
            continue
        }
        if {![regexp {^(.*)/([^/]+)$} $pin_name - inst_name mterm_name]} {
            # A port: its net is judged from the driver inside
            continue
        }
        # odb keeps the brackets of a flattened register name escaped
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco_electrical.tcl: no instance $inst_name"
        }
        set net [[$inst findITerm $mterm_name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
            }
        }
    }
    return [dict values $drivers]
}

proc yk_eco::insert_buffer {block driver_iterm} {
    variable buffer_master
    variable buffered
    variable serial
    set net [$driver_iterm getNet]
    if {[$net getName] in $buffered} {
        return 0
    }
    while {[$block findInst eco_buf_$serial] ne "NULL" || [$block findNet eco_net_$serial] ne "NULL"} {
        incr serial
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master eco_buf_$serial]
    set new_net [odb::dbNet_create $block eco_net_$serial]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $new_net
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    set box [$driver_iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend buffered [$net getName] [$new_net getName]
    incr serial
    return 1
}

proc yk_eco::fix_electrical {{rounds 4}} {
    set block [ord::get_db_block]
    set total_sized 0
    set total_buffered 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set sized 0
        set buffered 0
        set drivers [violating_drivers $block]
        foreach iterm $drivers {
            set inst [$iterm getInst]
            set bigger ""
            if {![$inst isBlock]} {
                set bigger [next_size [$inst getMaster]]
            }
            if {$bigger ne "" && [$inst swapMaster $bigger]} {
                incr sized
            } else {
                incr buffered [insert_buffer $block $iterm]
            }
        }
        # A net buffered in an earlier round keeps its extracted wire in the
        # timer until the route, so its driver may still read as a miss
        set left [expr {[llength $drivers] - $sized - $buffered}]
        puts "eco_electrical.tcl: round $round, [llength $drivers] drivers, $sized sized up, $buffered buffered,\
              $left left on nets buffered before or with no remedy"
        incr total_sized $sized
        incr total_buffered $buffered
        if {$sized + $buffered == 0} {
            break
        }
    }
    puts "eco_electrical.tcl: $total_sized sized up, $total_buffered buffered"
}

# ------------------------------------------------------------------------------
# SRAM output load
# ------------------------------------------------------------------------------

# The kit's SRAM views limit A_DOUT to 64 fF, and the project's check
# (scripts/dout_load.tcl) holds every A_DOUT net to 58 fF on sign-off's
# extraction. Run rel12i met 64 fF and left u_window.u_win1.u_macro
# A_DOUT[31] at 63.34 fF at the slow corner, a 300 um wire to its first
# buffer. Each A_DOUT net whose extracted slow-corner load is over the
# limit given here gets a buffer beside the pin, which takes over every
# load. The limit is set 2 fF below the check's for the difference between
# this session's extraction and sign-off's and for rerouted neighbours.
proc yk_eco::fix_dout_load {limit_ff} {
    set block [ord::get_db_block]
    set scene ""
    foreach name [sta::scenes] {
        if {[string match *slow* $name]} {
            set scene [sta::find_scene $name]
        }
    }
    if {$scene eq ""} {
        error "eco_electrical.tcl: no slow corner among the scenes [sta::scenes]"
    }
    set checked 0
    set buffered 0
    set worst 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [[get_pins $pin_name] net]
            incr checked
            set load_ff [expr {[$net capacitance $scene max] * 1e15}]
            set worst [expr {max($worst, $load_ff)}]
            # A net that fix_electrical buffered in this session keeps its
            # extracted wire in the timer, so it still reads its old load
            if {$load_ff > $limit_ff} {
                if {[insert_buffer $block $iterm]} {
                    incr buffered
                    set verdict buffered
                } else {
                    set verdict "buffered before in this session"
                }
                puts [format "eco_electrical.tcl: %s carries %.2f fF at the slow corner, over %.1f fF, %s" \
                          $pin_name $load_ff $limit_ff $verdict]
            }
        }
    }
    if {$checked == 0} {
        error "eco_electrical.tcl: no connected A_DOUT pin found"
    }
    puts [format "eco_electrical.tcl: %d A_DOUT nets, worst %.2f fF at the slow corner, %d buffered over %.1f fF" \
              $checked $worst $buffered $limit_ff]
}
