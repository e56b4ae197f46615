# ==============================================================================
# stage_paths.tcl - worst setup path of every arithmetic stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {STAGE_DB STAGE_TABLE STAGE_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
set sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : "constraints/func.sdc"}]

# The specification's limit on the spread, as a share of the clk period
set spread_share 0.30

# ------------------------------------------------------------------------------
# Stages and their destination registers
# ------------------------------------------------------------------------------

# The stages, with the patterns of their destination registers
source [file join [file dirname [info script]] stage_list.tcl]

# Every other register of these units holds, moves or sequences data and
# must match one of these patterns, so that a stage left out of the list
# shows as unassigned registers
set units {^(u_window|u_lane_[vi]|u_result)[./]}
set storage [list \
    "${window}(gate_open|admitting|step|smp_accept|sample_drop|sample_n|men_q|wen_q|ren_q|clear_q|addr_q|leaving\[01\]|entering\[01\]_\[vi\]|select_odd|load_even|load_odd)$tail" \
    "${lane}(men_q|wen_q|ren_q|addr_q|phase_q|read_(re|im)|held_(re|im)|state_(re|im)|din_(re|im))$tail" \
    "${result}(add_stored|clear_in_tap|clear_pending|energy_enable|e\[pq\]_read|eread_ack|\[vi\]\[ri\]_held|line_count|overrun|ram_(addr|men|ren|wen)|read_stage|read_zero|rec_(line|rms|thd|valid)|record_offer|second|stage|tap_(bin|last|sweep|write)|write_(bin|first|last)|window)$tail" \
    "${result}u_mul_\[pqvi\]\[./\]accumulate_(low|high)$tail" \
    "${result}u_root\[./\](mode|thd_phase|channel|count|saturated|second_step|last_step|tap_valid|tap_last|done|load|divide|root_step|clear_step|thd_load|from_current|fundamental_shift|fundamental_push|voltage_shift|current_shift|harmonic_write|harmonic_clear|fundamental)$tail" \
    "${result}u_square\[./\](gate_open|start|busy|channel|step|sample_index|line_end|channel_end|load|shift|pick|sum_add|sum_rotate|sum_clear|hold_shift|hold_result|digits|digit_copy|multiple|extended|hold)$tail" \
]

# A test case may edit the list
if {[info exists ::env(STAGE_CASE)] && $::env(STAGE_CASE) ne ""} {
    source $::env(STAGE_CASE)
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

# A database after the clock tree is timed with propagated clocks, which the
# SDC switches on through clock_tree_built
set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]
source $sdc

if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    set parasitics "SPEF $::env(STAGE_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set period [get_property [get_clocks clk] period]
set spread_limit [expr {$spread_share * $period}]

# ------------------------------------------------------------------------------
# Worst path per stage
# ------------------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] {
    lappend registers [get_full_name $cell] $cell
}

set failures 0
set misses {}
set rows {}
foreach {stage pattern kind} $stages {
    set pins {}
    set count 0
    foreach {name cell} $registers {
        if {[regexp -- $pattern $name]} {
            incr count
            lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
    }
    if {$count == 0} {
        lappend misses "FAIL stage missing: $stage, no register matches $pattern"
        incr failures
        continue
    }

    set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        lappend misses "FAIL stage unconstrained: $stage, $count registers and no setup path"
        incr failures
        continue
    }
    # One end comes back per path group, so the lowest slack is taken
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set arrival [sta::time_sta_ui [$worst data_arrival_time]]
    set slack [sta::time_sta_ui [$worst slack]]
    set endpoint [get_full_name [$worst pin]]

    # The path's pins run from the endpoint back to the clock port, so the
    # launch clock pin follows the startpoint. With a built tree its arrival is
    # taken off to give the data path delay. With ideal clocks the pin's own
    # arrival carries the unbuffered clock net's wire delay, which the data
    # path does not see, so nothing is taken off.
    set path [$worst path]
    set path_pins [lmap pin [$path pins] {get_full_name $pin}]
    set startpoint [get_full_name [[$path start_path] pin]]
    set launch_pin [lindex $path_pins [expr {[lsearch -exact $path_pins $startpoint] + 1}]]
    if {$launch_pin eq "" || [file dirname $launch_pin] ne [file dirname $startpoint]} {
        lappend misses "FAIL stage launch: $stage, no launch clock pin before $startpoint"
        incr failures
        continue
    }
    set launch 0.0
    if {$::clock_tree_built} {
        set launch [get_property [get_pins $launch_pin] arrival_max_rise]
    }
    lappend rows [list $stage $count $startpoint $endpoint $arrival [expr {$arrival - $launch}] $slack $kind]
}

# Registers of the units that no stage and no storage pattern takes
set unassigned {}
foreach {name cell} $registers {
    if {![regexp -- $units $name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    set taken 0
    foreach pattern [concat [lmap {stage pattern kind} $stages {set pattern}] $storage] {
        if {[regexp -- $pattern $name]} {
            set taken 1
            break
        }
    }
    if {!$taken} {
        lappend unassigned $name
    }
}
if {[llength $unassigned] > 0} {
    lappend misses "FAIL unassigned registers: [llength $unassigned], first [lindex [lsort $unassigned] 0]"
    incr failures
}

# ------------------------------------------------------------------------------
# Table and spread
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Stage paths of [file tail $::env(STAGE_DB)], slow corner, $parasitics"
lappend lines [format "Clock clk %.2f ns, clock tree %s" $period [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
lappend lines ""
set columns "%-28s %-9s %6s  %-52s %-52s %8s %8s %8s"
lappend lines [format $columns Stage Kind Flops Startpoint Endpoint Arrival Path Slack]
lappend lines [format $columns "" "" "" "" "" (ns) (ns) (ns)]
foreach row $rows {
    lassign $row stage count startpoint endpoint arrival delay slack kind
    lappend lines [format "%-28s %-9s %6d  %-52s %-52s %8.3f %8.3f %8.3f" $stage $kind $count $startpoint $endpoint $arrival $delay $slack]
}
lappend lines ""
lappend lines {*}$misses

set judged [lmap row $rows {expr {[lindex $row 7] eq "pipeline" ? $row : [continue]}}]
if {[llength $judged] > 0} {
    set delays [lsort -real [lmap row $judged {lindex $row 5}]]
    set shortest [lindex $delays 0]
    set longest [lindex $delays end]
    set spread [expr {$longest - $shortest}]
    lappend lines "Spread over the pipeline stages"
    lappend lines [format "Longest path   %6.3f ns" $longest]
    lappend lines [format "Shortest path  %6.3f ns" $shortest]
    lappend lines [format "Spread         %6.3f ns, limit %.3f ns (%.0f%% of the period)" \
        $spread $spread_limit [expr {100 * $spread_share}]]
    if {$spread > $spread_limit} {
        lappend lines [format "FAIL spread: %.3f ns exceeds %.3f ns" $spread $spread_limit]
        incr failures
    }
}
if {$failures == 0} {
    lappend lines "PASS stage paths: [llength $rows] stages"
} else {
    lappend lines "FAIL stage paths: $failures failures"
}

set output [open $::env(STAGE_TABLE) w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]

exit [expr {$failures > 0}]
