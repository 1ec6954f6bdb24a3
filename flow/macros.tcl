# Macro rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_width [expr {$core_right - $core_left}]

# Find a macro by its wrapper instance and master
proc find_macro { wrapper master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./_\]u_macro\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 201 "Expected one macro under $wrapper, found [llength $found]."
  }
  if { [[$found getMaster] getName] ne $master } {
    utl::error FLW 202 "[$found getName] is a [[$found getMaster] getName], not a $master."
  }
  return $found
}

# Rows of the plan, west to east
set spectrum RM_IHPSG13_1P_1024x32_c2_bm_bist
set cosine RM_IHPSG13_1P_256x32_c2_bm_bist
set holding RM_IHPSG13_1P_512x64_c2_bm_bist
set north [list [find_macro u_spec0 $spectrum] [find_macro u_spec1 $spectrum] \
  [find_macro u_spec2 $spectrum] [find_macro u_hold2 $holding]]
set middle [list [find_macro u_cos $cosine] [find_macro u_hold0 $holding] [find_macro u_hold1 $holding]]
set south [list [find_macro u_pat0 $holding] [find_macro u_pat1 $holding]]

proc macro_width { inst } { return [[$inst getMaster] getWidth] }
proc macro_height { inst } { return [[$inst getMaster] getHeight] }

# Snap a coordinate down to the site grid from the core edge
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc snap_to_grid { value step origin } {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Spread the north row over the core width
# The first macro is flush west and the last flush east, and the channels
# between them are equal. The south row uses the same channel width.
set used 0
foreach inst $north {
  incr used [macro_width $inst]
}
set channel [expr {($core_width - $used) / ([llength $north] - 1)}]
set channel [expr {($channel / $site_width) * $site_width}]
set channel_min [expr {round($::env(MACRO_CHANNEL_MIN) * $dbu)}]
if { $channel < $channel_min } {
  utl::error FLW 203 "North row channel [expr {$channel / double($dbu)}] um is below the minimum."
}

# Place the south row flush east at the core bottom
set pat1_x [expr {$core_right - [macro_width [lindex $south 1]]}]
set pat0_x [snap_to_grid [expr {$pat1_x - $channel - [macro_width [lindex $south 0]]}] $site_width $core_left]
set south_top [expr {$core_bottom + [macro_height [lindex $south 0]]}]

# Split the height between the bands
# Band A (north of the middle row) and band B (south of it) get equal free
# area. Band B also gets the core west of the south row and the strip
# beside the cosine table, so band A is taller by that area over the core width.
set middle_height [tcl::mathfunc::max {*}[lmap inst $middle { macro_height $inst }]]
set north_height [tcl::mathfunc::max {*}[lmap inst $north { macro_height $inst }]]
set south_height [macro_height [lindex $south 0]]
set band_total [expr {($core_top - $core_bottom) - $north_height - $middle_height - $south_height}]
set extra_area [expr {double($pat0_x - $core_left) * $south_height \
  + double([macro_width [lindex $middle 0]]) * ($middle_height - [macro_height [lindex $middle 0]])}]
set band_a [expr {round(($band_total + $extra_area / $core_width) / 2.0)}]
set middle_top [expr {$core_top - $north_height - $band_a}]
set middle_top [snap_to_grid $middle_top $site_height $core_bottom]
set band_a [expr {$core_top - $north_height - $middle_top}]
set band_b [expr {$middle_top - $middle_height - $south_top}]

# Place the middle row: cosine table flush west, HOLD1 flush east
# The spare width is split equally between the gap beside the cosine table
# and the channel between HOLD0 and HOLD1, because the solvers take the
# holding buffers' read data through both.
set hold1_x [expr {$core_right - [macro_width [lindex $middle 2]]}]
set middle_spare [expr {$core_width - [tcl::mathop::+ {*}[lmap inst $middle { macro_width $inst }]]}]
set hold0_x [snap_to_grid [expr {$hold1_x - $middle_spare / 2 - [macro_width [lindex $middle 1]]}] $site_width $core_left]
set gap [expr {$hold0_x - $core_left - [macro_width [lindex $middle 0]]}]
set middle_channel [expr {$hold1_x - $hold0_x - [macro_width [lindex $middle 1]]}]
if { min($gap, $middle_channel) < $channel_min || $band_a <= 0 || $band_b <= 0 } {
  utl::error FLW 208 "The macro rows do not fit the core: gap $gap, bands $band_a and $band_b (database units)."
}

# Place every macro
proc place_in_row { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set x $core_left
foreach inst $north {
  if { $inst eq [lindex $north end] } {
    set x [expr {$core_right - [macro_width $inst]}]
  }
  place_in_row $inst $x [expr {$core_top - [macro_height $inst]}] R0
  set x [expr {$x + [macro_width $inst] + $channel}]
}
place_in_row [lindex $middle 0] $core_left [expr {$middle_top - [macro_height [lindex $middle 0]]}] MX
place_in_row [lindex $middle 1] $hold0_x [expr {$middle_top - [macro_height [lindex $middle 1]]}] MX
place_in_row [lindex $middle 2] $hold1_x [expr {$middle_top - [macro_height [lindex $middle 2]]}] MX
place_in_row [lindex $south 0] $pat0_x $core_bottom MX
place_in_row [lindex $south 1] $pat1_x $core_bottom MX

# Keep the channels free
# The placer fills channels between macros and legalization pushes more
# cells in, so placement is blocked there. The clock tree and later repair
# open the channels again for their repeaters.
foreach row [list $north $middle $south] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set y_low [expr {min([$left_box yMin], [$right_box yMin])}]
    set y_high [expr {max([$left_box yMax], [$right_box yMax])}]
    create_blockage -region [lmap value [list [$left_box xMax] $y_low [$right_box xMin] $y_high] {
      expr {double($value) / $dbu}
    }]
  }
}

# Thin the cells at both mouths of each opening in the middle row
# Every wire between the bands crosses the middle row through the gap
# beside the cosine table or the channel between HOLD0 and HOLD1, and
# global routing overflowed at the mouths of both, where these wires meet
# the pins of the cells placed there. Cells are held to MACRO_MOUTH_DENSITY
# within MACRO_MOUTH_DEPTH of each mouth.
set mouth_depth [expr {round($::env(MACRO_MOUTH_DEPTH) * $dbu)}]
foreach left [lrange $middle 0 end-1] right [lrange $middle 1 end] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set x_low [expr {[$left_box xMax] - $mouth_depth / 2}]
  set x_high [expr {[$right_box xMin] + $mouth_depth / 2}]
  set y_low [expr {min([$left_box yMin], [$right_box yMin])}]
  set y_high [expr {max([$left_box yMax], [$right_box yMax])}]
  foreach {bottom top} [list [expr {$y_high}] [expr {$y_high + $mouth_depth}] [expr {$y_low - $mouth_depth}] $y_low] {
    create_blockage -region [lmap value [list $x_low $bottom $x_high $top] { expr {double($value) / $dbu} }] \
      -max_density $::env(MACRO_MOUTH_DENSITY)
  }
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Keep routes out of the strip west of the cosine table
# The cosine table sits flush with the west core edge, which leaves a strip
# of about 12 um to the die edge. The input bus runs from the west pins
# beside band A to the window south of the middle row, and global routing
# took that strip as a short cut and overflowed there. The strip is blocked
# for signals, so the bus crosses the middle row through the gap beside the
# table.
set cos_box [[lindex $middle 0] getBBox]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [[$block getDieArea] xMin] \
    [expr {[$cos_box yMin] - $halo}] [$cos_box xMin] [expr {[$cos_box yMax] + $halo}]
}

# Check that every macro is planned, inside the core and clear of the others
set planned [concat $north $middle $south]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != [llength $planned] } {
  utl::error FLW 204 "[llength $macros] macros in the netlist, [llength $planned] in the plan."
}
foreach inst $planned {
  set box [$inst getBBox]
  if { [$box xMin] < $core_left || [$box xMax] > $core_right || [$box yMin] < $core_bottom || [$box yMax] > $core_top } {
    utl::error FLW 205 "[$inst getName] reaches outside the core."
  }
  if { [$inst getOrient] ni {R0 MX} || ![$inst isFixed] } {
    utl::error FLW 206 "[$inst getName] is [$inst getOrient] and [$inst getPlacementStatus]."
  }
  foreach other $planned {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 207 "[$inst getName] overlaps [$other getName]."
    }
  }
}

# Report the rows
set um [expr {1.0 / $dbu}]
puts [format "Macro channel %.2f um, middle gap %.2f um and channel %.2f um" [expr {$channel * $um}] \
  [expr {$gap * $um}] [expr {$middle_channel * $um}]]
puts [format "Band A %.2f um, band B %.2f um" [expr {$band_a * $um}] [expr {$band_b * $um}]]
foreach inst [concat $north $middle $south] {
  set box [$inst getBBox]
  puts [format "Macro %-18s %-34s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] [expr {[$box xMax] * $um}] [expr {[$box yMax] * $um}]]
}
