# ==============================================================================
# stage_paths_dropped.tcl - squarer term stage left out of the list
# ==============================================================================

set position [lsearch -exact $stages "squarer term"]
set stages [lreplace $stages $position [expr {$position + 2}]]
