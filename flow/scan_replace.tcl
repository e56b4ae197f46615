# ==============================================================================
# scan_replace.tcl - scan flops and scan enable before the grid
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# scan_replace crashes on IHP once the power grid exists, so it runs here,
# right after the floorplan.
scan_replace

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_replace leaves SCE and SCD open. SCE goes to the scan_en port now, and
# scan_stitch.tcl joins SCD by location after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
    }
    incr flops
}
puts "scan_replace.tcl: $flops scan flops on scan_en"
