# Cells in the mouth areas

# Count the cells and their share of the area inside each box {x0 y0 x1 y1 density}
proc report_mouths { label boxes } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high density
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
        continue
      }
      set inst_box [$inst getBBox]
      set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      if { $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high } {
        incr cells
        set area [expr {$area + double([$inst_box dx]) * [$inst_box dy]}]
      }
    }
    puts [format "mouths: %s, x %.1f to %.1f, y %.1f to %.1f um, planned at most %g%%: %d cells, %.1f%% of the area" \
      $label [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_low / double($dbu)}] \
      [expr {$y_high / double($dbu)}] $density $cells [expr {100.0 * $area / (double($x_high - $x_low) * ($y_high - $y_low))}]]
  }
}
