# ==============================================================================
# handoff_sdc_write.tcl - plain hand-off SDC of one mode and corner
# ==============================================================================

# tclsh scripts/handoff_sdc_write.tcl MODE CORNER OUTPUT SOURCE_SDC DATABASE LAYOUT PREFIX
if {[llength $argv] != 7} {
    puts "FAIL setup: usage MODE CORNER OUTPUT SOURCE_SDC DATABASE LAYOUT PREFIX"
    exit 2
}
lassign $argv mode corner output source_sdc database layout prefix

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts "FAIL [file tail $::output]: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Commands of an SDC file
# ------------------------------------------------------------------------------

# Each complete command of a flat file, with the line it starts on
proc commands {text} {
    set found {}
    set command ""
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$command eq ""} {
            set start $number
        }
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        set command [string trim $command]
        if {$command ne "" && ![string match #* $command]} {
            lappend found $start $command
        }
        set command ""
    }
    return $found
}

# A safe interpreter in which a query names its objects and a constraint
# returns its words
set reader [interp create -safe]
set kinds {cells clocks nets pins ports}
foreach kind $kinds {
    $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
}
set exceptions {set_case_analysis set_clock_groups set_disable_timing set_false_path
                set_max_delay set_min_delay set_multicycle_path}
foreach command [list {*}$exceptions set_input_delay set_output_delay] {
    $reader eval [list proc $command {args} "return \[linsert \$args 0 $command\]"]
}

proc words {command} {
    if {[catch {$::reader eval $command} words]} {
        error "can't read '$command': $words"
    }
    return $words
}

# Objects of one query or of a list of queries, as {kind name} pairs
proc objects {word} {
    if {[llength $word] == 2 && [lindex $word 0] in $::kinds} {
        return [lmap name [lindex $word 1] { list [lindex $word 0] $name }]
    }
    set found {}
    foreach item $word {
        if {[llength $item] != 2 || [lindex $item 0] ni $::kinds} {
            error "unexpected object '$item'"
        }
        lappend found {*}[objects $item]
    }
    return $found
}

# ------------------------------------------------------------------------------
# Exceptions and their reasons
# ------------------------------------------------------------------------------

# An exception as a dict: command, flags, value, and the objects of each
# option (the last objects, as set_case_analysis names them, under "")
set object_options {-from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to -fall_through -group}

proc exception {command} {
    set words [words $command]
    set found [dict create command [lindex $words 0] flags {} value {} objects {}]
    set words [lrange $words 1 end]
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word in $::object_options} {
            dict set found objects $word [concat \
                [expr {[dict exists $found objects $word] ? [dict get $found objects $word] : {}}] \
                [objects [lindex $words [incr at]]]]
        } elseif {$word in {-name -comment}} {
            dict lappend found flags $word [lindex $words [incr at]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            dict lappend found flags $word
        } elseif {[string is double -strict $word] || $word in {zero one rising falling}} {
            dict set found value $word
        } else {
            dict set found objects "" [objects $word]
        }
    }
    dict set found flags [lsort [dict get $found flags]]
    return $found
}

# A written exception takes the reason of a project exception with the same
# command, flags and value whose queries cover each of its objects
proc covers {project written} {
    foreach key {command flags} {
        if {[dict get $project $key] ne [dict get $written $key]} { return 0 }
    }
    set value [dict get $project value]
    set other [dict get $written value]
    if {[string is double -strict $value] && [string is double -strict $other]} {
        if {abs($value - $other) > 1e-6} { return 0 }
    } elseif {$value ne $other} {
        return 0
    }
    if {[lsort [dict keys [dict get $project objects]]] ne [lsort [dict keys [dict get $written objects]]]} {
        return 0
    }
    dict for {option objects} [dict get $written objects] {
        set patterns [dict get $project objects $option]
        foreach object $objects {
            lassign $object kind name
            set hit 0
            foreach pattern $patterns {
                lassign $pattern pattern_kind pattern_name
                if {$kind eq $pattern_kind && [string match [string map {[ \\[ ] \\]} $pattern_name] $name]} {
                    set hit 1
                    break
                }
            }
            if {!$hit} { return 0 }
        }
    }
    return 1
}

# The comment lines right above each exception of the project's file. The
# file is read line by line, because an exception can sit inside an if.
set lines [split [slurp $source_sdc] \n]
set reasons {}
for {set number 0} {$number < [llength $lines]} {incr number} {
    set command [string trim [lindex $lines $number]]
    if {[lindex [split $command] 0] ni $exceptions} continue
    set start $number
    while {[string index $command end] eq "\\" || ![info complete $command]} {
        append command \n [lindex $lines [incr number]]
    }
    set reason {}
    for {set above [expr {$start - 1}]} {$above >= 0} {incr above -1} {
        set line [string trim [lindex $lines $above]]
        if {![string match #* $line]} break
        set reason [linsert $reason 0 $line]
    }
    if {[catch {exception $command} project]} {
        fail "$source_sdc line [expr {$start + 1}]: $project"
    }
    lappend reasons $project $reason "$source_sdc line [expr {$start + 1}]"
}

proc reason {command} {
    set written [exception $command]
    foreach {project reason place} $::reasons {
        if {[covers $project $written]} {
            if {![llength $reason]} {
                fail "no written reason above the exception at $place"
            }
            return $reason
        }
    }
    fail "no exception of $::source_sdc matches: [regsub -all {\\?\s+} $command " "]"
}

# ------------------------------------------------------------------------------
# Object lists
# ------------------------------------------------------------------------------

# write_sdc names a list of objects as [list [get_ports {a}] ...]. Where
# they are all of one kind, a single query takes their place, because list
# is Tcl and not SDC.
proc single_queries {command} {
    while {[set start [string first {[list } $command]] >= 0} {
        set depth 0
        for {set end $start} {$end < [string length $command]} {incr end} {
            switch -- [string index $command $end] {
                "\[" { incr depth }
                "\]" { if {[incr depth -1] == 0} break }
            }
        }
        set query [string range $command $start $end]
        set inner [string map {"\\\n" " "} [string range $query 1 end-1]]
        set objects [objects [$::reader eval $inner]]
        set kind [lsort -unique [lmap object $objects { lindex $object 0 }]]
        if {[llength $kind] != 1} {
            fail "objects of more than one kind in one list: $query"
        }
        set names [lsort -dictionary [lmap object $objects { lindex $object 1 }]]
        set command [string replace $command $start $end "\[get_$kind \{$names\}\]"]
    }
    return $command
}

# ------------------------------------------------------------------------------
# Constraints at the corner
# ------------------------------------------------------------------------------

set arrival {}
foreach line [split [string trim [slurp $prefix.arrival]] \n] {
    if {$line eq ""} continue
    lassign $line pin edge early late
    dict set arrival $pin $edge [list $early $late]
}

set body {}
set groups {}
set notes {}
set after_exception 0
foreach {start command} [commands [slurp $prefix.sdc]] {
    set name [lindex [split $command] 0]
    set exception [expr {$name in $exceptions}]
    if {$exception || $after_exception} {
        lappend body ""
    }
    if {$exception} {
        lappend body {*}[reason $command]
    }
    set after_exception $exception
    if {$name ni {set_input_delay set_output_delay}} {
        lappend body [single_queries $command]
        continue
    }

    # A reference pin moves the delay by the clock's arrival there: the late
    # one for -max and the early one for -min. An input starts that much
    # later and an output is needed that much later.
    set words [words $command]
    set value ""
    set clock ""
    set clock_fall 0
    set edge ""
    set side ""
    set pin ""
    set ports {}
    for {set at 1} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        switch -- $word {
            -clock          { set clock [lindex $words [incr at] 1] }
            -clock_fall     { set clock_fall 1 }
            -rise - -fall   { set edge $word }
            -min - -max     { set side $word }
            -add_delay      { }
            -reference_pin  { set pin [lindex [objects [lindex $words [incr at]]] 0 1] }
            default {
                if {[string is double -strict $word]} {
                    set value $word
                } else {
                    lappend ports {*}[lmap object [objects $word] { lindex $object 1 }]
                }
            }
        }
    }
    if {$clock eq "" || $side eq "" || $value eq ""} {
        fail "port delay without clock, side or value: $command"
    }
    if {$pin ne ""} {
        set clock_edge [expr {$clock_fall ? "fall" : "rise"}]
        if {![dict exists $arrival $pin $clock_edge]} {
            fail "no arrival for reference pin $pin"
        }
        lassign [dict get $arrival $pin $clock_edge] early late
        set shift [expr {$side eq "-max" ? $late : $early}]
        set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
        set value [expr {$value + $sign * $shift}]
        dict set notes $clock "$clock at $pin: $early early, $late late"
    }

    set options [list -clock "\[get_clocks {$clock}\]"]
    if {$clock_fall} { lappend options -clock_fall }
    if {$edge ne ""} { lappend options $edge }
    lappend options $side -add_delay
    dict lappend groups [list $name [format %.6f $value] {*}$options] {*}$ports
}

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------

set rule [string repeat = 78]
set out [open $output w]
puts $out "# $rule"
puts $out "# [file tail $output] - hand-off constraints, $mode mode, $corner corner"
puts $out "# $rule"
puts $out ""
puts $out "# Generated by scripts/handoff_sdc.tcl and scripts/handoff_sdc_write.tcl"
puts $out "# from $source_sdc, on the flow's final database"
puts $out "#   [file tail $database]"
puts $out "# whose layout has the DEF SHA-256"
puts $out "#   $layout"
puts $out "# with yorktona_hme_$corner.spef of the hand-off views. Every value is"
puts $out "# resolved for the $corner corner alone. The project's port delays count"
puts $out "# from the clock arrival at a reference register near the mean of the tree,"
puts $out "# and that arrival is added here as a number, so this file must not be"
puts $out "# used at another corner. Clocks are propagated. The comment above each"
puts $out "# exception is its reason as $source_sdc gives it."
puts $out ""
puts $out "set_units -time ns -capacitance pF"
puts $out "set_operating_conditions -analysis_type on_chip_variation"
puts $out ""
foreach line $body {
    puts $out $line
}
puts $out ""
puts $out "# Port delays"
dict for {clock note} $notes {
    puts $out "# Clock arrival of $note"
}
dict for {key ports} $groups {
    lassign $key command value
    set ports [lsort -dictionary -unique $ports]
    puts $out "$command $value [join [lrange $key 2 end]] \[get_ports \{\\"
    for {set at 0} {$at < [llength $ports]} {incr at 6} {
        puts $out "    [join [lrange $ports $at [expr {$at + 5}]]] \\"
    }
    puts $out "\}\]"
}
close $out

puts "handoff_sdc_write: $output written"
