# core from the synthesized cell area, the utilization target and the expected growth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area * (1.0 + $::env(FLOORPLAN_GROWTH)) / $::env(FLOORPLAN_UTILIZATION)}]

# snap to the platform's site and row
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$site_width * round(sqrt($core_area / $::env(FLOORPLAN_ASPECT)) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 900 [format "cell area %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $cell_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
