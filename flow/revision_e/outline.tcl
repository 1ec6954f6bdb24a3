# Outline of revision E

source [file join [file dirname [info script]] .. checks.tcl]

# Check the constraints against the netlist
check_constraint_objects $::env(FLOW_SDC)
check_endpoints_constrained

# Find the row site
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set site_height [expr {double([$site getHeight]) / $dbu}]

# Size the die from the chip's width and the row count
# The die height is a whole number of rows, and the core keeps revision D's
# margins, 12.00 um at the sides and three rows at top and bottom.
set die_width $::env(E_DIE_WIDTH)
set die_height [expr {$::env(E_DIE_ROWS) * $site_height}]
set margin_x $::env(E_MARGIN_X)
set margin_y [expr {$::env(E_MARGIN_ROWS) * $site_height}]
set sites [expr {int(round(($die_width - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
if { abs($core_width + 2.0 * $margin_x - $die_width) > 0.001 } {
  utl::error FLW 701 "The die width $die_width um is not the core's $sites sites and the margins."
}
if { $die_height > $::env(E_DIE_HEIGHT_MAX) || $die_width * $die_height > $::env(E_DIE_AREA_MAX) } {
  utl::error FLW 702 [format "The die %.2f x %.2f um is over the outline's limits." $die_width $die_height]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Measure the cell and macro area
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

# Report the figures
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
  "cell area um2 (synthesized)" [format %.0f $cell_area] \
  "macro area um2" [format %.0f $macro_area] \
  "core um" [format "%.2f x %.2f" $core_width $core_height] \
  "core utilization" [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  "margins um" [format "%.2f x %.2f" $margin_x $margin_y] \
  "die um" [format "%.2f x %.2f" $die_width $die_height] \
  "die area um2" [format %.0f [expr {$die_width * $die_height}]] \
  "die aspect" [format %.5f [expr {$die_width / $die_height}]] \
  "DIE_AREA" $::env(DIE_AREA) \
  "CORE_AREA" $::env(CORE_AREA)] {
  puts [format "Outline %-30s %s" $label $value]
  puts $report [format "%-30s %s" $label $value]
}
close $report
