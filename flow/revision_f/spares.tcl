# Spare cell clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# Cells of a cluster: kind, master, count and the inputs tied high
# Every input is tied to the level that lets the cell pass one signal, high
# on AND inputs and low on OR inputs, so that an ECO makes a buffer or
# inverter of a spare by moving a single pin. The flip-flops' data and
# reset and the clock gate's enable are low, so the flip-flops hold reset
# and their clock stays off.
set mix {
  dff  sg13g2_dfrbpq_1 2 {}
  gate sg13g2_lgcp_1   1 {}
  inv  sg13g2_inv_1    2 {}
  nand sg13g2_nand2_1  1 {A B}
  nor  sg13g2_nor2_1   1 {}
  and  sg13g2_and2_1   1 {A B}
  or   sg13g2_or2_1    1 {}
  aoi  sg13g2_a21oi_1  1 {A1}
  oai  sg13g2_o21ai_1  1 {A2 B1}
  mux  sg13g2_mux2_1   1 {}
  xor  sg13g2_xor2_1   1 {}
  buf  sg13g2_buf_2    2 {}
}

# Refuse a banned or missing master
# The platform's own don't-use list also bars the clock gate, which the
# design instantiates, so the spares are held to the kit's banned cells.
set banned [split [string trim $::env(SPARE_BANNED)]]
if { [llength $banned] == 0 } {
  utl::error FLW 601 "SPARE_BANNED is empty, so the spare cells cannot be checked against the banned cells."
}
set masters {sg13g2_tielo sg13g2_tiehi}
foreach {kind master count high} $mix {
  lappend masters $master
}
foreach master $masters {
  foreach pattern $banned {
    if { [string match $pattern $master] } {
      utl::error FLW 602 "Spare cell $master is banned ($pattern)."
    }
  }
  if { [[ord::get_db] findMaster $master] eq "NULL" } {
    utl::error FLW 603 "Spare cell $master is not in the library."
  }
}

# List the cells and the inputs to tie at each level
set sequential {}
set combinational {}
set loads [dict create lo {} hi {}]
foreach {kind master count high} $mix {
  set cell_master [[ord::get_db] findMaster $master]
  set clocked [llength [lsearch -all [lmap mterm [$cell_master getMTerms] { $mterm getSigType }] CLOCK]]
  for {set index 0} {$index < $count} {incr index} {
    if { $clocked } {
      lappend sequential [list $kind$index $master]
    } else {
      lappend combinational [list $kind$index $master]
    }
    foreach mterm [$cell_master getMTerms] {
      if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
        dict lappend loads [expr {[$mterm getName] in $high ? "hi" : "lo"}] [list $kind$index [$mterm getName]]
      }
    }
  }
}

# Give each level enough tie cells for the fanout limit
set ties {}
set tie_cells {}
foreach {level master} {lo sg13g2_tielo hi sg13g2_tiehi} {
  set count [expr {max(1, ([llength [dict get $loads $level]] + $tie_fanout - 1) / $tie_fanout)}]
  lappend ties [list $level $master $count]
  for {set index 0} {$index < $count} {incr index} {
    lappend tie_cells [list tie$level$index $master]
  }
}

# Lay the cells out in the cluster's two rows
# The sequential cells and the first ties fill the lower row up to half
# the cluster's width, and the rest go in the upper row.
set cells [concat $sequential $tie_cells $combinational]
set total_width 0
foreach cell $cells {
  incr total_width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
}
set layout {}
set lower_width 0
set upper_width 0
foreach cell $cells {
  set width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  if { $upper_width == 0 && $lower_width + $width <= $total_width / 2 } {
    lappend layout [concat $cell 0 $lower_width]
    incr lower_width $width
  } else {
    lappend layout [concat $cell 1 $upper_width]
    incr upper_width $width
  }
}
set cluster_width [expr {max($lower_width, $upper_width)}]
set cluster_area [expr {double($total_width) * [[[ord::get_db] findMaster sg13g2_tielo] getHeight] / $dbu / $dbu}]

# Sort the macros into rows by the core edge that they touch
set north {}
set middle {}
set south {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] == [$core yMax] } {
    lappend north $inst
  } elseif { [$box yMin] == [$core yMin] } {
    lappend south $inst
  } else {
    lappend middle $inst
  }
}
if { [llength $north] == 0 || [llength $middle] == 0 || [llength $south] == 0 } {
  utl::error FLW 604 "Expected three macro rows, found [llength $north] north, [llength $middle] middle and [llength $south] south."
}

# Keep out of the macros, their halos and the channels between them
set keepouts {}
foreach row [list $north $middle $south] {
  set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row]
  foreach inst $row {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    lappend keepouts [list [$left_box xMax] [expr {min([$left_box yMin], [$right_box yMin])}] \
      [$right_box xMin] [expr {max([$left_box yMax], [$right_box yMax])}]]
  }
}

# Find the bands on either side of the middle row
set middle_low [tcl::mathfunc::min {*}[lmap inst $middle { [$inst getBBox] yMin }]]
set middle_high [tcl::mathfunc::max {*}[lmap inst $middle { [$inst getBBox] yMax }]]
set north_low [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
set south_high [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
set split [expr {($middle_low + $middle_high) / 2}]
set strips [dict create A [expr {$north_low - $middle_high}] B [expr {$middle_low - $south_high}]]

# Cut row intervals by boxes that overlap the row
proc spare_cut { intervals boxes y_low y_high } {
  foreach box $boxes {
    lassign $box x_low box_low x_high box_high
    if { $box_low >= $y_high || $box_high <= $y_low } {
      continue
    }
    set kept {}
    foreach interval $intervals {
      lassign $interval start end
      if { $x_high <= $start || $x_low >= $end } {
        lappend kept $interval
        continue
      }
      if { $x_low > $start } {
        lappend kept [list $start $x_low]
      }
      if { $x_high < $end } {
        lappend kept [list $x_high $end]
      }
    }
    set intervals $kept
  }
  return $intervals
}

# Collect the rows of each band outside the keep-outs
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set rows [dict create]
set orients [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
  dict set orients $y [$row getOrient]
}
set band_rows [dict create A {} B {}]
foreach y [lsort -integer [dict keys $rows]] {
  set free [spare_cut [lsort -index 0 -integer [dict get $rows $y]] $keepouts $y [expr {$y + $site_height}]]
  if { [llength $free] > 0 } {
    dict lappend band_rows [expr {$y + $site_height / 2 >= $split ? "A" : "B"}] [list $y $free]
  }
}

# Keep the clusters off full blockages and placed cells
# Partial blockages, which only cap the placer's density at the mouths of
# the middle row, are allowed. A cluster kept out of a mouth lies more than
# the reach from the cells at the mouth's far side. Global placement counts
# the fixed cells in the density, and the partial blockages are released
# before legalization.
set obstacles $keepouts
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100) } {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Split the core into columns no wider than the pitch
set core_width [expr {[$core xMax] - [$core xMin]}]
set columns [expr {($core_width + $pitch - 1) / $pitch}]
set column_width [expr {double($core_width) / $columns}]

# Space the clusters of a column so that no point is farther than the reach
# A column's height in a band runs from its lowest to its highest free row,
# which takes in the rows under the lower macros of the north row and
# beside the south row.
if { $column_width / 2 >= $reach } {
  utl::error FLW 608 "Columns [expr {$column_width / $dbu}] um wide cannot keep the reach of $::env(SPARE_DISTANCE) um."
}
set step_limit [expr {2.0 * sqrt(double($reach) * $reach - ($column_width / 2) ** 2)}]
set targets {}
set spacing {}
foreach band {A B} {
  for {set column 0} {$column < $columns} {incr column} {
    set x_low [expr {[$core xMin] + $column * $column_width}]
    set x_high [expr {$x_low + $column_width}]
    set bottom {}
    set top {}
    foreach entry [dict get $band_rows $band] {
      lassign $entry y free
      foreach interval $free {
        if { [lindex $interval 0] < $x_high && [lindex $interval 1] > $x_low } {
          if { $bottom eq {} } {
            set bottom $y
          }
          set top [expr {$y + $site_height}]
          break
        }
      }
    }
    if { $bottom eq {} } {
      continue
    }
    set count [expr {int(ceil(($top - $bottom) / $step_limit))}]
    set step [expr {double($top - $bottom) / $count}]
    lappend spacing [list $band $column $count $bottom $top $step]
    for {set index 0} {$index < $count} {incr index} {
      lappend targets [list $band $column [expr {($x_low + $x_high) / 2}] [expr {$bottom + ($index + 0.5) * $step}]]
    }
  }
}

# Name the clusters by column, counted from the south within each column
set names {}
set column_counts [dict create]
foreach target [lsort -real -index 3 $targets] {
  set column [lindex $target 1]
  dict incr column_counts $column
  dict set names $target [format "spare_%02d_%d" $column [expr {[dict get $column_counts $column] - 1}]]
}

# Place each cluster at the free spot nearest its grid point
# With SPARE_CLOCK_JOIN = tree, the clock gates' CLK is on clk and the tree
# builder takes each as a sink. With near, it stays open here, and the
# post-tree hook joins each gate to the nearest net of the finished tree.
set clock [[$block findBTerm clk] getNet]
set join_tree [expr {$::env(SPARE_CLOCK_JOIN) eq "tree"}]
set placed 0
set moved_most 0.0
foreach target $targets {
  lassign $target band column target_x target_y
  set prefix [dict get $names $target]
  set best {}
  set band_list [dict get $band_rows $band]
  foreach lower $band_list upper [lrange $band_list 1 end] {
    if { $upper eq {} || [lindex $upper 0] != [lindex $lower 0] + $site_height } {
      continue
    }
    set y [lindex $lower 0]
    set lower_free [spare_cut [lindex $lower 1] $obstacles $y [expr {$y + $site_height}]]
    set upper_free [spare_cut [lindex $upper 1] $obstacles [expr {$y + $site_height}] [expr {$y + 2 * $site_height}]]
    foreach first $lower_free {
      foreach second $upper_free {
        set start [expr {max([lindex $first 0], [lindex $second 0])}]
        set end [expr {min([lindex $first 1], [lindex $second 1])}]
        set start [expr {[$core xMin] + (($start - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {[$core xMin] + (($end - $cluster_width - [$core xMin]) / $site_width) * $site_width}]
        if { $last < $start } {
          continue
        }
        set x [expr {[$core xMin] + round(($target_x - $cluster_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
        set x [expr {min(max($x, $start), $last)}]
        set distance [expr {hypot($x + $cluster_width / 2.0 - $target_x, $y + $site_height - $target_y)}]
        if { $best eq {} || $distance < [lindex $best 0] } {
          set best [list $distance $x $y]
        }
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 605 "No free spot in band $band for $prefix."
  }
  lassign $best distance x y
  set moved_most [expr {max($moved_most, $distance)}]
  if { $distance > $column_width / 2 } {
    utl::error FLW 609 [format "%s would lie %.1f um from its grid point, more than half a column." $prefix \
      [expr {$distance / $dbu}]]
  }
  if { $distance > $cluster_width } {
    puts [format "spares: %s placed %.1f um from its grid point" $prefix [expr {$distance / $dbu}]]
  }

  # Create the tie nets and the clock gate's output
  set tie_nets [dict create]
  foreach tie $ties {
    lassign $tie level master count
    for {set index 0} {$index < $count} {incr index} {
      set net [odb::dbNet_create $block ${prefix}_$level$index]
      if { $net eq "NULL" } {
        utl::error FLW 606 "Net ${prefix}_$level$index exists already."
      }
      dict set tie_nets tie$level$index $net
    }
  }
  set gated [odb::dbNet_create $block ${prefix}_gclk]

  # Create and fix the cells
  foreach cell $layout {
    lassign $cell name master row offset
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
    if { $inst eq "NULL" } {
      utl::error FLW 607 "Instance ${prefix}_$name exists already."
    }
    set row_y [expr {$y + $row * $site_height}]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus FIRM
    if { [dict exists $tie_nets $name] } {
      [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect [dict get $tie_nets $name]
    }
    if { [string match gate* $name] } {
      if { $join_tree } {
        [$inst findITerm CLK] connect $clock
      }
      [$inst findITerm GCLK] connect $gated
    } elseif { [string match dff* $name] } {
      [$inst findITerm CLK] connect $gated
    }
  }
  lappend obstacles [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $site_height}]]

  # Tie the inputs, each level's loads shared evenly among its ties
  foreach tie $ties {
    lassign $tie level master count
    set pins [dict get $loads $level]
    set share [expr {([llength $pins] + $count - 1) / $count}]
    set position 0
    foreach pin $pins {
      lassign $pin name terminal
      set net [dict get $tie_nets tie$level[expr {$position / $share}]]
      [[$block findInst ${prefix}_$name] findITerm $terminal] connect $net
      incr position
    }
  }

  # Keep the combinational spares, the ties and their nets
  # The clock gate and the flip-flops stay free until the clock tree has
  # connected them, because a pin of a kept instance cannot be reconnected.
  foreach cell $layout {
    if { [lindex $cell 0] ni [lmap item $sequential { lindex $item 0 }] } {
      [$block findInst ${prefix}_[lindex $cell 0]] setDoNotTouch 1
    }
  }
  foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
  }
  incr placed
}

# Connect the supplies
global_connect

# Report the count and the share of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![string match spare_* [$inst getName]] } {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: cluster of %d cells, %.2f x %.2f um, %.2f um2" [llength $cells] \
  [expr {$cluster_width / double($dbu)}] [expr {2 * $site_height / double($dbu)}] $cluster_area]
foreach band {A B} {
  set count [llength [lsearch -all -index 0 $targets $band]]
  puts [format "spares: band %s %.2f um tall, %d clusters in %d columns %.2f um wide" $band \
    [expr {[dict get $strips $band] / double($dbu)}] $count $columns [expr {$column_width / $dbu}]]
  set group {}
  foreach entry [concat [lsearch -all -inline -index 0 $spacing $band] {{}}] {
    if { $group ne {} && [lrange $entry 2 4] ne [lrange [lindex $group end] 2 4] } {
      lassign [lindex $group 0] band_name first count bottom top step
      puts [format "spares: band %s columns %d to %d, %d clusters a column from y %.2f to %.2f um, %.2f um apart" \
        $band $first [lindex $group end 1] $count [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] \
        [expr {$step / $dbu}]]
      set group {}
    }
    lappend group $entry
  }
}
puts [format "spares: column step at most %.2f um for a reach of %.2f um, greatest move %.2f um" \
  [expr {$step_limit / $dbu}] [expr {$reach / double($dbu)}] [expr {$moved_most / $dbu}]]
if { $placed != $::env(SPARE_CLUSTERS) } {
  utl::error FLW 610 "The grid gives $placed clusters, not SPARE_CLUSTERS $::env(SPARE_CLUSTERS)."
}
puts [format "spares: %d clusters, %d cells, %.0f um2 (%.2f%% of the standard-cell area)" $placed \
  [expr {$placed * [llength $cells]}] [expr {$placed * $cluster_area}] [expr {100.0 * $placed * $cluster_area / $cell_area}]]
