# ==============================================================================
# handoff_sdc_join.tcl - hand-off SDC of one mode from its corners
# ==============================================================================

# tclsh scripts/handoff_sdc_join.tcl MODE OUTPUT SOURCE_SDC DATABASE LAYOUT CORNER=PREFIX ...
if {[llength $argv] < 6} {
    puts "FAIL setup: usage MODE OUTPUT SOURCE_SDC DATABASE LAYOUT CORNER=PREFIX ..."
    exit 2
}
lassign $argv mode output source_sdc database layout
set corners {}
foreach pair [lrange $argv 5 end] {
    lassign [split $pair =] corner prefix
    dict set corners $corner $prefix
}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Commands of a written SDC
# ------------------------------------------------------------------------------

proc commands {text} {
    set found {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        set command [string trimright $command]
        if {$command ne "" && ![string match #* $command]} {
            lappend found $command
        }
        set command ""
    }
    return $found
}

# A port delay as a dict, read in a safe interpreter whose object commands
# only name their objects
set reader [interp create -safe]
foreach kind {clocks pins ports} {
    $reader eval [list proc get_$kind {names} "return \[list $kind \$names\]"]
}
foreach command {set_input_delay set_output_delay} {
    $reader eval [list proc $command {args} "return \[linsert \$args 0 $command\]"]
}

proc port_delay {command} {
    set words [$::reader eval $command]
    set delay [dict create command [lindex $words 0] clock_fall 0 edge {} reference {} ports {}]
    set words [lrange $words 1 end]
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        switch -- $word {
            -clock          { dict set delay clock [lindex $words [incr at] 1] }
            -clock_fall     { dict set delay clock_fall 1 }
            -rise - -fall   { dict set delay edge $word }
            -min - -max     { dict set delay side $word }
            -add_delay      { }
            -reference_pin  { dict set delay reference [lindex $words [incr at] 1] }
            default {
                if {[string is double -strict $word]} {
                    dict set delay value $word
                } elseif {[lindex $word 0] eq "ports"} {
                    dict lappend delay ports {*}[lindex $word 1]
                } elseif {[llength $word] && [lsearch -not -index 0 $word ports] < 0} {
                    dict lappend delay ports {*}[lmap item $word { lindex $item 1 }]
                } else {
                    error "unexpected word '$word' in: $command"
                }
            }
        }
    }
    foreach key {clock side value} {
        if {![dict exists $delay $key]} { error "no $key in: $command" }
    }
    return $delay
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

set body {}
set sections {}
dict for {corner prefix} $corners {
    set arrival {}
    foreach line [split [string trim [slurp $prefix.arrival]] \n] {
        if {$line eq ""} continue
        lassign $line pin edge early late
        dict set arrival $pin $edge [list $early $late]
    }

    set others {}
    set groups {}
    set notes {}
    foreach command [commands [slurp $prefix.sdc]] {
        if {![regexp {^set_(input|output)_delay } $command]} {
            lappend others $command
            continue
        }
        set delay [port_delay $command]
        set value [dict get $delay value]
        set pin [dict get $delay reference]

        # A reference pin moves the delay by the clock's arrival there: the
        # late one for -max and the early one for -min. An input starts that
        # much later and an output is needed that much later.
        if {$pin ne ""} {
            set edge [expr {[dict get $delay clock_fall] ? "fall" : "rise"}]
            if {![dict exists $arrival $pin $edge]} {
                error "$corner: no arrival for reference pin $pin"
            }
            lassign [dict get $arrival $pin $edge] early late
            set shift [expr {[dict get $delay side] eq "-max" ? $late : $early}]
            set sign [expr {[dict get $delay command] eq "set_input_delay" ? 1 : -1}]
            set value [expr {$value + $sign * $shift}]
            dict set notes [dict get $delay clock] "[dict get $delay clock] at $pin: $early early, $late late"
        }

        set options [list -clock "\[get_clocks {[dict get $delay clock]}\]"]
        if {[dict get $delay clock_fall]} { lappend options -clock_fall }
        if {[dict get $delay edge] ne ""} { lappend options [dict get $delay edge] }
        lappend options [dict get $delay side] -add_delay
        set key [list [dict get $delay command] [format %.6f $value] {*}$options]
        dict lappend groups $key {*}[dict get $delay ports]
    }

    if {$body eq ""} {
        set body $others
    } elseif {$body ne $others} {
        puts "FAIL $mode: constraints other than port delays differ at corner $corner"
        exit 1
    }

    set lines {}
    dict for {clock note} $notes {
        lappend lines "        # Clock arrival of $note"
    }
    dict for {key ports} $groups {
        lassign $key command value
        set ports [lsort -dictionary -unique $ports]
        lappend lines "        $command $value [join [lrange $key 2 end]] \[get_ports \{"
        for {set at 0} {$at < [llength $ports]} {incr at 6} {
            lappend lines "            [join [lrange $ports $at [expr {$at + 5}]]]"
        }
        lappend lines "        \}\]"
    }
    lappend sections $corner $lines
}

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------

set rule [string repeat = 78]
set out [open $output w]
puts $out "# $rule"
puts $out "# [file tail $output] - hand-off constraints of the $mode mode"
puts $out "# $rule"
puts $out ""
puts $out "# Generated by scripts/handoff_sdc.tcl and scripts/handoff_sdc_join.tcl"
puts $out "# from $source_sdc, on the flow's final database"
puts $out "#   [file tail $database]"
puts $out "# whose layout has the DEF SHA-256"
puts $out "#   $layout"
puts $out "# with the SPEF of the hand-off views at each corner. Every value is"
puts $out "# resolved. The project's port delays count from the clock arrival at a"
puts $out "# reference register near the mean of the tree, and that arrival is added"
puts $out "# here as a number for each corner. Clocks are propagated."
puts $out ""
puts $out "# Corner of the session (::hme_corner): [join [dict keys $corners] {, }]."
puts $out "# There is no default, because the port delays of one corner are wrong by"
puts $out "# about a nanosecond at another."
puts $out "if {!\[info exists ::hme_corner\]} {"
puts $out "    error \"set ::hme_corner to one of: [dict keys $corners]\""
puts $out "}"
puts $out ""
puts $out "set_units -time ns -capacitance pF"
puts $out "set_operating_conditions -analysis_type on_chip_variation"
puts $out ""
foreach command $body {
    puts $out $command
}
puts $out ""
puts $out "# Port delays at the corner"
puts $out "switch -- \$::hme_corner {"
foreach {corner lines} $sections {
    puts $out "    $corner {"
    puts $out [join $lines \n]
    puts $out "    }"
}
puts $out "    default {"
puts $out "        error \"hme_corner must be one of: [dict keys $corners]\""
puts $out "    }"
puts $out "}"
close $out

puts "handoff_sdc_join: $output written for [join [dict keys $corners] {, }]"
