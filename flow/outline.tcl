# ==============================================================================
# outline.tcl - core size for the target utilization
# ==============================================================================

# Reads the floorplan database after scan insertion and prints the core, in
# whole sites and rows, that holds its cells and macros at the target
# utilization and 1.4:1.
read_db $::env(OUTLINE_ODB)

set block  [ord::get_db_block]
set target [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set units  [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units}]
    }
}

set site   [[lindex [$block getRows] 0] getSite]
set width  [expr {double([$site getWidth]) / [$block getDbUnitsPerMicron]}]
set height [expr {double([$site getHeight]) / [$block getDbUnitsPerMicron]}]

set core  [expr {$area / $target}]
set rows  [expr {round(sqrt($core / 1.4) / $height)}]
set sites [expr {round(1.4 * $rows * $height / $width)}]
set core_width  [expr {$sites * $width}]
set core_height [expr {$rows * $height}]

puts [format "outline: cells and macros %.0f um2, core for %.0f%% about %.0f um2" $area [expr {$target * 100}] $core]
puts [format "outline: CORE_WIDTH = %.2f (%d sites), CORE_HEIGHT = %.2f (%d rows), %.1f%%, %.4f:1" \
    $core_width $sites $core_height $rows [expr {100.0 * $area / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
