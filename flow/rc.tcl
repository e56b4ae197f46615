# ==============================================================================
# rc.tcl - wire parasitics for estimation, one set for each timing corner
# ==============================================================================

# The platform gives one set of layer and wire values, the kit's nominal
# ones, and applies them to every corner. Sign-off extracts the slow corner
# with the maximum capacitance and the fast corner with the minimum, about
# 12% above and below nominal. Timed with the nominal values, run rows
# repaired its worst paths to -0.02 ns, and the same routing read -0.47 ns
# with the slow-corner capacitance, and broke the slew and capacitance
# limits on 62 and 26 pins (runs/route_rows.rst). This file takes the
# platform's values as they are and scales their capacitance for each
# corner, so that placement, tree and route repair see what sign-off sees.
# Resistance and via resistance stay nominal, as in sign-off's extraction.
#
# The flow reads this file as LAYER_PARASITICS_FILE. The detailed placement
# step sources the platform's file again, so post-placement hooks source
# this one once more before they time anything.

namespace eval yk_rc {
    # Capacitance factor by corner name; a corner named otherwise is nominal
    variable factors {slow 1.12 typ 1.00 fast 0.88}
    variable calls {}

    proc record {command args} {
        variable calls
        lappend calls [list $command $args]
    }

    proc factor {corner} {
        variable factors
        foreach {pattern value} $factors {
            if {[string match "*${pattern}*" $corner]} {
                return $value
            }
        }
        return 1.00
    }

    # The platform file is evaluated in a child interpreter whose two
    # commands only record their arguments
    proc read_platform {path} {
        variable calls
        set calls {}
        set child [interp create]
        $child alias set_layer_rc ::yk_rc::record set_layer_rc
        $child alias set_wire_rc  ::yk_rc::record set_wire_rc
        $child eval [list source $path]
        interp delete $child
        if {[llength $calls] == 0} {
            error "rc.tcl: no set_layer_rc or set_wire_rc found in $path"
        }
    }

    proc scaled {arguments scale} {
        set result {}
        set next_is_cap 0
        foreach word $arguments {
            if {$next_is_cap} {
                lappend result [expr {$word * $scale}]
                set next_is_cap 0
                continue
            }
            if {$word in {-capacitance -h_capacitance -v_capacitance}} {
                set next_is_cap 1
            }
            lappend result $word
        }
        return $result
    }

    proc apply {} {
        variable calls
        # The timer's scenes are the flow's corners, listed by name
        foreach name [sta::scenes] {
            set scale [factor $name]
            foreach call $calls {
                lassign $call command arguments
                $command {*}[scaled $arguments $scale] -corner $name
            }
            puts "rc.tcl: corner $name, capacitance x $scale"
        }
    }
}

yk_rc::read_platform $::env(PLATFORM_DIR)/setRC.tcl
yk_rc::apply
