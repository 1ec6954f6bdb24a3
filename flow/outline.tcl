# Outline from the cell and macro area

source [file join [file dirname [info script]] checks.tcl]

# Check the constraints against the netlist
check_constraint_objects $::env(FLOW_SDC)
check_endpoints_constrained

# Measure the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_source "measured"
if { $::env(FLOORPLAN_CELL_AREA) ne "" } {
  set cell_area $::env(FLOORPLAN_CELL_AREA)
  set cell_source "frozen"
}

# Find the row site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set site_height [expr {double([$site getHeight]) / $dbu}]

# Size the core so that the die keeps the aspect with equal margins
# With margin m and aspect a, the core width is a*H + 2m(a-1), which gives
# a quadratic in the core height H.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
set height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set rows [expr {int(round($height / $site_height))}]
set core_height [expr {$rows * $site_height}]
set sites [expr {int(round(($aspect * $core_height + $linear) / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Snap the margins to the row and site grid, then widen the die to the aspect
set margin_y [expr {round($margin / $site_height) * $site_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set margin_x [expr {round(($aspect * $die_height - $core_width) / 2.0 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Report the figures
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
  "cell area um2 ($cell_source)" [format %.0f $cell_area] \
  "macro area um2" [format %.0f $macro_area] \
  "utilization target" $utilization \
  "core um" [format "%.2f x %.2f" $core_width $core_height] \
  "core utilization" [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  "margins um" [format "%.2f x %.2f" $margin_x $margin_y] \
  "die um" [format "%.2f x %.2f" $die_width $die_height] \
  "die aspect" [format %.5f [expr {$die_width / $die_height}]] \
  "DIE_AREA" $::env(DIE_AREA) \
  "CORE_AREA" $::env(CORE_AREA)] {
  puts [format "Outline %-30s %s" $label $value]
  puts $report [format "%-30s %s" $label $value]
}
close $report
