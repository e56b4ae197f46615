# ==============================================================================
# picture.tcl - standard cells of a layout labelled by unit
# ==============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(PICTURE_DAMAGE)] && $::env(PICTURE_DAMAGE) ne ""} {
    source $::env(PICTURE_DAMAGE)
}

# ------------------------------------------------------------------------------
# Units and picture groups
# ------------------------------------------------------------------------------

# A cell name starts with its instance path. The longest listed path wins. A
# name that fits no unit and no pattern below fails the picture, and so does
# an instance missing from a unit whose sub-units are listed.
set unit_groups {
    u_afe                   front_end
    u_zcd                   front_end
    u_nco                   front_end
    u_core_rst              front_end
    u_resampler             resampler
    u_window                window
    u_bin_seq               sequencer
    u_twiddle               sequencer
    u_lane_v                lane_v
    u_lane_i                lane_i
    u_result                result
    u_result.u_mul_v        result_mul
    u_result.u_mul_i        result_mul
    u_result.u_mul_p        result_mul
    u_result.u_mul_q        result_mul
    u_result.u_square       result_rms
    u_result.u_root         result_rms
    u_result.u_ep           result
    u_result.u_eq           result
    u_result.u_clock_gate   result
    u_result.u_energy_gate  result
    u_host                  host
}
foreach key [dict keys $unit_groups] {
    set parent [lindex [split $key .] 0]
    if {![info exists divided($parent)]} {
        set divided($parent) 0
    }
    if {$key ne $parent} {
        set divided($parent) 1
    }
}

set clock_pattern   {^(clkbuf_|clkinv_|clkload|delaybuf_|cts|sram_clock_buffer_|eco_clock_|port_skew)}
set unnamed_pattern {^(_[0-9]+_(_[0-9]+)?|(fanout|hold|wire|rebuffer|load_slew|max_cap|input|output|split)[0-9]+|eco_(hold|buf)_[0-9]+|tie_share_[0-9]+|ANTENNA_.*)$}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set cells {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type]} {
        continue
    }
    set index [llength $cells]
    lappend cells $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    set x($index) [expr {([$box xMin] + [$box xMax]) / 2}]
    set y($index) [expr {([$box yMin] + [$box yMax]) / 2}]
    set is_macro($index) [$master isBlock]
    set area($index) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set index_of([$inst getId]) $index

    # Antenna cells on a clock net, and cells whose signal pins are all on
    # clock nets, such as the repair's buffer at the afe_clk port
    # (wire16115 on run rel12i), belong to the tree
    set on_clock 0
    set clock_pins 0
    set other_pins 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_pins
        } elseif {[$net getSigType] eq "SIGNAL"} {
            incr other_pins
        }
    }
    if {$clock_pins > 0 && ($type eq "CORE_ANTENNACELL" || $other_pins == 0)} {
        set on_clock 1
    }
    if {$on_clock || [regexp $clock_pattern $name]} {
        set unit($index) clock_tree
        set how($index)  named
        continue
    }
    if {[regexp $unnamed_pattern $name]} {
        continue
    }
    set parts [split $name .]
    set first [lindex $parts 0]
    set two   $first.[lindex $parts 1]
    if {[dict exists $unit_groups $two]} {
        set unit($index) $two
    } elseif {[dict exists $unit_groups $first]
              && !($divided($first) && [string match u_* [lindex $parts 1]] && [llength $parts] > 2)} {
        set unit($index) $first
    } else {
        lappend unknown $name
        set is_unknown($index) 1
        continue
    }
    set how($index) named
}

# ------------------------------------------------------------------------------
# Nets between cells
# ------------------------------------------------------------------------------

# Clock and supply nets are left out. Reset and scan-enable nets with their
# buffer trees, found from the register pins they reach, and scan data pins
# are used only for the cells that logic nets do not reach, so that a control
# net or a chain does not join two units.
set control_pins {RESET_B SCE}
set scan_pins    {SCD}
set buffer_masters {^sg13g2_(buf|inv|dlygate|clkbuf)}
set fanout_limit 32

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set members {}
    set scan_members {}
    set control 0
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {![info exists index_of($id)]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[lsearch -exact $control_pins $pin] >= 0} {
            set control 1
        }
        if {[lsearch -exact $scan_pins $pin] >= 0} {
            lappend scan_members $index_of($id)
        } else {
            lappend members $index_of($id)
        }
    }
    set size [llength [lsort -unique [concat $members $scan_members]]]
    if {$size < 2 || $size > $fanout_limit} {
        continue
    }
    set net_index [llength $nets]
    lappend nets $net
    set net_cells($net_index) [lsort -integer -unique $members]
    set net_scan($net_index) $scan_members
    set net_control($net_index) $control
    foreach member [lsort -integer -unique [concat $members $scan_members]] {
        lappend cell_nets($member) $net_index
    }
}

# Control nets reach back through buffers and inverters to their source
set net_index_of {}
for {set n 0} {$n < [llength $nets]} {incr n} {
    dict set net_index_of [[lindex $nets $n] getId] $n
}
set changed 1
while {$changed} {
    set changed 0
    for {set n 0} {$n < [llength $nets]} {incr n} {
        if {!$net_control($n)} {
            continue
        }
        foreach iterm [[lindex $nets $n] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp $buffer_masters [[$inst getMaster] getName]]} {
                continue
            }
            foreach input [$inst getITerms] {
                set input_net [$input getNet]
                if {[$input isInputSignal] && $input_net ne "NULL"
                    && [dict exists $net_index_of [$input_net getId]]} {
                    set source [dict get $net_index_of [$input_net getId]]
                    if {!$net_control($source)} {
                        set net_control($source) 1
                        set changed 1
                    }
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Labels spread through nets
# ------------------------------------------------------------------------------

# Breadth-first from every labelled cell at once. A cell reached in one step
# by several units takes the unit with most neighbours, and on a tie the one
# with the nearest neighbour.
proc spread {with_control how_name} {
    global unit how cell_nets net_cells net_scan net_control x y
    set frontier [array names unit]
    while {[llength $frontier]} {
        array unset votes
        array unset nearest
        set reached {}
        foreach cell $frontier {
            if {$unit($cell) eq "clock_tree" || ![info exists cell_nets($cell)]} {
                continue
            }
            set label $unit($cell)
            foreach n $cell_nets($cell) {
                if {$with_control} {
                    set others [concat $net_cells($n) $net_scan($n)]
                } elseif {$net_control($n)} {
                    continue
                } else {
                    set others $net_cells($n)
                }
                foreach other $others {
                    if {[info exists unit($other)]} {
                        continue
                    }
                    set key $other,$label
                    set distance [expr {abs($x($other) - $x($cell)) + abs($y($other) - $y($cell))}]
                    if {![info exists votes($key)]} {
                        set votes($key) 0
                        set nearest($key) $distance
                        lappend candidates($other) $label
                    }
                    incr votes($key)
                    if {$distance < $nearest($key)} {
                        set nearest($key) $distance
                    }
                    lappend reached $other
                }
            }
        }
        set frontier {}
        foreach other [lsort -integer -unique $reached] {
            set best {}
            foreach label $candidates($other) {
                set key $other,$label
                if {$best eq "" || $votes($key) > $votes($other,$best)
                    || ($votes($key) == $votes($other,$best) && $nearest($key) < $nearest($other,$best))} {
                    set best $label
                }
            }
            set unit($other) $best
            set how($other) $how_name
            lappend frontier $other
        }
        array unset candidates
    }
}

spread 0 logic
spread 1 control

# Cells still left, only seen before placement repair, take the unit of most
# labelled neighbours on their nets of high fanout
set left {}
for {set index 0} {$index < [llength $cells]} {incr index} {
    if {![info exists unit($index)] && ![info exists is_unknown($index)]} {
        lappend left $index
    }
}
set progress 1
while {$progress && [llength $left]} {
    set progress 0
    set still {}
    foreach index $left {
        array unset tally
        foreach iterm [[lindex $cells $index] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set id [[$other getInst] getId]
                if {[info exists index_of($id)] && [info exists unit($index_of($id))]
                    && $unit($index_of($id)) ne "clock_tree"} {
                    incr tally($unit($index_of($id)))
                }
            }
        }
        set best {}
        foreach label [lsort [array names tally]] {
            if {$best eq "" || $tally($label) > $tally($best)} {
                set best $label
            }
        }
        if {$best eq ""} {
            lappend still $index
        } else {
            set unit($index) $best
            set how($index) fanout
            set progress 1
        }
    }
    set left $still
}

# ------------------------------------------------------------------------------
# Check and table
# ------------------------------------------------------------------------------

set missing {}
for {set index 0} {$index < [llength $cells]} {incr index} {
    if {![info exists unit($index)] && ![info exists is_unknown($index)]} {
        lappend missing [[lindex $cells $index] getName]
    }
}
if {[llength $unknown]} {
    puts stderr "picture: [llength $unknown] cells of no known unit: [lrange $unknown 0 9]"
}
if {[llength $missing]} {
    puts stderr "picture: [llength $missing] cells left without a unit: [lrange $missing 0 9]"
}
if {[llength $unknown] || [llength $missing]} {
    exit 1
}

dict set unit_groups clock_tree clock_tree
foreach key [dict keys $unit_groups] {
    foreach column {cells named logic control fanout} {
        set count($key,$column) 0
    }
    set unit_area($key) 0.0
}
for {set index 0} {$index < [llength $cells]} {incr index} {
    if {$is_macro($index)} {
        continue
    }
    set key $unit($index)
    incr count($key,cells)
    incr count($key,$how($index))
    set unit_area($key) [expr {$unit_area($key) + $area($index)}]
}

set total_cells 0
set total_area  0.0
puts [format "%-23s %-11s %7s %7s %7s %7s %7s %10s" unit group named logic control fanout cells area_um2]
foreach key [lsort [dict keys $unit_groups]] {
    puts [format "%-23s %-11s %7d %7d %7d %7d %7d %10.0f" $key [dict get $unit_groups $key] \
              $count($key,named) $count($key,logic) $count($key,control) $count($key,fanout) \
              $count($key,cells) $unit_area($key)]
    incr total_cells $count($key,cells)
    set total_area [expr {$total_area + $unit_area($key)}]
}
puts [format "%-23s %-11s %7s %7s %7s %7s %7d %10.0f" total "" "" "" "" "" $total_cells $total_area]

# Group totals
foreach key [dict keys $unit_groups] {
    set group [dict get $unit_groups $key]
    if {![info exists group_cells($group)]} {
        set group_cells($group) 0
        set group_area($group)  0.0
    }
    incr group_cells($group) $count($key,cells)
    set group_area($group) [expr {$group_area($group) + $unit_area($key)}]
}
puts ""
puts [format "%-11s %7s %10s %6s" group cells area_um2 share]
foreach group [lsort [array names group_cells]] {
    puts [format "%-11s %7d %10.0f %5.1f%%" $group $group_cells($group) $group_area($group) \
              [expr {100.0 * $group_area($group) / $total_area}]]
}

# ------------------------------------------------------------------------------
# Shapes for the drawing
# ------------------------------------------------------------------------------

set out [open $::env(PICTURE_SHAPES) w]
puts $out "dbu $dbu"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
for {set index 0} {$index < [llength $cells]} {incr index} {
    set inst [lindex $cells $index]
    set box  [$inst getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$is_macro($index)} {
        # Macros are named after their wrapper instance (u_lane_i.g_current.u_si_im.u_macro)
        set parts [split [$inst getName] .]
        puts $out "macro [lindex $parts end-1] $corners"
    } else {
        puts $out "cell [dict get $unit_groups $unit($index)] $corners"
    }
}
close $out
