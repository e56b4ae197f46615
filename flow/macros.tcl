# ==============================================================================
# macros.tcl - SRAM sandwiches and their halos
# ==============================================================================

# Each sandwich has its upper macro at R0 and its lower macro at MX, so that
# both pin rows face the channel between them and bit i of both macros shares
# a column with bit i of the datapath. A lane came out of the first synthesis
# at about 125,000 um2 with scan, so its channel is 360 um high: 65% dense
# inside the 20 um halos.
set lane_channel     360.0
set twiddle_column   124.0
set window_channel   195.0
set energy_channel   195.0
set halo_pin_edge    20.0
set halo_other_edges 10.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site       [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# One instance of a macro master whose name ends in the given RTL path. Flat
# synthesis may join the path with '.' or '/' and keep generate block names
# between the levels, so both separators and extra levels are accepted.
proc find_macro {master_name path} {
    set pattern [join [split $path /] {[./](.*[./])?}]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[regexp "(^|\[./\])${pattern}\$" [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "macros.tcl: $path of $master_name matched [llength $found] instances"
    }
    return [lindex $found 0]
}

set narrow RM_IHPSG13_1P_256x48_c2_bm_bist
set wide   RM_IHPSG13_1P_256x64_c2_bm_bist

set win0  [find_macro $narrow u_window/u_win0/u_macro]
set win1  [find_macro $narrow u_window/u_win1/u_macro]
set sv_re [find_macro $narrow u_lane_v/u_sv_re/u_macro]
set sv_im [find_macro $narrow u_lane_v/u_sv_im/u_macro]
set si_re [find_macro $narrow u_lane_i/u_si_re/u_macro]
set si_im [find_macro $narrow u_lane_i/u_si_im/u_macro]
set ep    [find_macro $wide   u_result/u_ep/u_macro]
set eq    [find_macro $wide   u_result/u_eq/u_macro]

set narrow_width  [expr {double([[$sv_re getMaster] getWidth]) / $dbu}]
set narrow_height [expr {double([[$sv_re getMaster] getHeight]) / $dbu}]
set wide_width    [expr {double([[$ep getMaster] getWidth]) / $dbu}]
set wide_height   [expr {double([[$ep getMaster] getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Lower-left corners snap down to the site grid and the row grid of the core,
# so that rows are cut cleanly at the macro edges and every macro stays inside.
proc place_sram {inst x y orient} {
    upvar core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height dbu dbu
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros.tcl: %-40s %-2s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

# Lane sandwiches along the south edge, V at the west, I east of the twiddle
# column
set lane_v_x $core_x0
set lane_i_x [expr {$core_x0 + $narrow_width + $twiddle_column}]
set lane_re_y [expr {$core_y0 + $narrow_height + $lane_channel}]

place_sram $sv_im $lane_v_x $core_y0   MX
place_sram $sv_re $lane_v_x $lane_re_y R0
place_sram $si_im $lane_i_x $core_y0   MX
place_sram $si_re $lane_i_x $lane_re_y R0

# Window sandwich in the north-west corner
set win0_y [expr {$core_y1 - $narrow_height}]
set win1_y [expr {$win0_y - $window_channel - $narrow_height}]

place_sram $win0 $core_x0 $win0_y R0
place_sram $win1 $core_x0 $win1_y MX

# Energy sandwich in the north-east corner
set energy_x [expr {$core_x1 - $wide_width}]
set ep_y     [expr {$core_y1 - $wide_height}]
set eq_y     [expr {$ep_y - $energy_channel - $wide_height}]

place_sram $ep $energy_x $ep_y R0
place_sram $eq $energy_x $eq_y MX

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

# The pin edge is the bottom at R0 and the top at MX. Each halo is a hard
# placement blockage, clipped to the core.
foreach inst [list $win0 $win1 $sv_re $sv_im $si_re $si_im $ep $eq] {
    set box [$inst getBBox]
    set bottom $halo_other_edges
    set top    $halo_other_edges
    if {[$inst getOrient] eq "R0"} {
        set bottom $halo_pin_edge
    } else {
        set top $halo_pin_edge
    }
    set side [expr {round($halo_other_edges * $dbu)}]
    $inst setHalo $side [expr {round($bottom * $dbu)}] $side [expr {round($top * $dbu)}] 0
    set x0 [expr {max([$box xMin] - $side, [$core xMin])}]
    set y0 [expr {max([$box yMin] - round($bottom * $dbu), [$core yMin])}]
    set x1 [expr {min([$box xMax] + $side, [$core xMax])}]
    set y1 [expr {min([$box yMax] + round($top * $dbu), [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
