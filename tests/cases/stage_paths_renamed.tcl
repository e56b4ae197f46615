# ==============================================================================
# stage_paths_renamed.tcl - M2 product register under a new name
# ==============================================================================

set position [lsearch -exact $stages "bin M2, product add"]
lset stages [expr {$position + 1}] "${lane_mul}product_sum$tail"
