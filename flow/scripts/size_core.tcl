# Square core sized from the synthesized netlist: side = sqrt((cells + macros) / utilization)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Row and site pitch of the placement site
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
    break
  }
}
if {$site eq ""} {
  utl::error FLW 901 "Site $::env(PLACE_SITE) not found"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Core side, rounded up to whole sites and rows
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width [expr {ceil($side / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($side / $row_height - 1e-6) * $row_height}]

# The margin is a whole number of rows, so the core origin stays on the grid
set margin [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 902 [format "Cells %.1f um2, macros %.1f um2, at %.0f%%: core %.3f x %.3f um, die %s" \
  $cell_area $macro_area $::env(FLOORPLAN_UTILIZATION) $core_width $core_height $::env(DIE_AREA)]
