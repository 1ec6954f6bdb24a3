# Macro rows and bands, revision G

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_width [expr {$core_right - $core_left}]
set um [expr {1.0 / $dbu}]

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
set pattern RM_IHPSG13_1P_1024x64_c2_bm_bist
set north [list [find_macro u_spec0 $spectrum] [find_macro u_spec1 $spectrum] \
  [find_macro u_spec2 $spectrum] [find_macro u_hold2 $holding]]
set middle [list [find_macro u_cos $cosine] [find_macro u_hold0 $holding] [find_macro u_hold1 $holding]]
set pat [find_macro u_pat $pattern]
set south [list $pat]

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
# between them are equal.
set used 0
foreach inst $north {
  incr used [macro_width $inst]
}
set channel [expr {($core_width - $used) / ([llength $north] - 1)}]
set channel [expr {($channel / $site_width) * $site_width}]
set channel_min [expr {round($::env(MACRO_CHANNEL_MIN) * $dbu)}]
if { $channel < $channel_min } {
  utl::error FLW 203 "North row channel [expr {$channel * $um}] um is below the minimum."
}

# Keep the middle row at revision F's height
# Its top stays at MIDDLE_ROW_TOP, on the row grid, so both bands keep their
# heights between the rows.
set middle_top [expr {round($::env(MIDDLE_ROW_TOP) * $dbu)}]
if { $middle_top != [snap_to_grid $middle_top $site_height $core_bottom] } {
  utl::error FLW 211 "MIDDLE_ROW_TOP $::env(MIDDLE_ROW_TOP) um is off the row grid."
}
set middle_height [tcl::mathfunc::max {*}[lmap inst $middle { macro_height $inst }]]
set north_height [tcl::mathfunc::max {*}[lmap inst $north { macro_height $inst }]]
set pat_top [expr {$core_bottom + [macro_height $pat]}]
set band_a [expr {$core_top - $north_height - $middle_top}]
set band_b [expr {$middle_top - $middle_height - $pat_top}]

# Place the middle row: cosine table flush west, HOLD1 flush east
# The spare width is split equally between the gap beside the cosine table
# and the channel between HOLD0 and HOLD1.
set hold1_x [expr {$core_right - [macro_width [lindex $middle 2]]}]
set middle_spare [expr {$core_width - [tcl::mathop::+ {*}[lmap inst $middle { macro_width $inst }]]}]
set hold0_x [snap_to_grid [expr {$hold1_x - $middle_spare / 2 - [macro_width [lindex $middle 1]]}] $site_width $core_left]
set gap [expr {$hold0_x - $core_left - [macro_width [lindex $middle 0]]}]
set middle_channel [expr {$hold1_x - $hold0_x - [macro_width [lindex $middle 1]]}]
if { min($gap, $middle_channel) < $channel_min || $band_a <= 0 || $band_b <= 0 } {
  utl::error FLW 208 "The macro rows do not fit the core: gap $gap, bands $band_a and $band_b (database units)."
}

# Choose PAT's x
# PAT must not sit flush east, where it would cover the east pins.
switch -- $::env(G_PAT_PLACE) {
  released {
    set pat_x [snap_to_grid [expr {round($::env(PAT_RELEASED_X) * $dbu)}] $site_width $core_left]
  }
  west {
    set pat_x $core_left
  }
  default {
    utl::error FLW 212 "G_PAT_PLACE is '$::env(G_PAT_PLACE)', not released or west."
  }
}
if { $pat_x + [macro_width $pat] >= $core_right } {
  utl::error FLW 213 "PAT at x [expr {$pat_x * $um}] um would reach the east core edge."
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
place_in_row $pat $pat_x $core_bottom MX

# Keep the channels free
# The placer fills channels between macros and legalization pushes more
# cells in, so placement is blocked there. The clock tree and later repair
# open the channels again for their repeaters.
foreach row [list $north $middle] {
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
# beside the cosine table or the channel between HOLD0 and HOLD1. Cells
# are held to MACRO_MOUTH_DENSITY within MACRO_MOUTH_DEPTH of each mouth.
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
# Global routing took the 12 um strip to the die edge as a short cut for
# the input bus and overflowed there, so it is blocked for signals.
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
puts [format "Macro channel %.2f um, middle gap %.2f um and channel %.2f um" [expr {$channel * $um}] \
  [expr {$gap * $um}] [expr {$middle_channel * $um}]]
puts [format "Band A %.2f um, band B %.2f um over PAT, PAT place %s" [expr {$band_a * $um}] [expr {$band_b * $um}] \
  $::env(G_PAT_PLACE)]
foreach inst [concat $north $middle $south] {
  set box [$inst getBBox]
  puts [format "Macro %-18s %-34s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] [expr {[$box xMax] * $um}] [expr {[$box yMax] * $um}]]
}

# Hold the solvers in band B during global placement
# One region covers band B up to the middle of the middle row, west of
# OUTPUT_WEST, and the freed south row east of it under the output region.
# It takes the units of BAND_B_UNITS and every other cell that connects
# mostly to them. Strips of BAND_EDGE along the west and east core edges
# stay outside it for the port buffers. The regions serve global placement
# only and are removed after it.
set middle_bottom [tcl::mathfunc::min {*}[lmap inst $middle { [$inst getBBox] yMin }]]
set middle_top_edge [tcl::mathfunc::max {*}[lmap inst $middle { [$inst getBBox] yMax }]]
set split [expr {($middle_bottom + $middle_top_edge) / 2}]
set split [expr {$core_bottom + (($split - $core_bottom) / $site_height) * $site_height}]
set edge [expr {round($::env(BAND_EDGE) * $dbu)}]
set output_west [snap_to_grid [expr {round($::env(OUTPUT_WEST) * $dbu)}] $site_width $core_left]
set output_bottom [expr {$core_bottom + round($::env(SOUTH_ROW_RELEASED_HEIGHT) * $dbu) + $halo}]
# Band B is split at PAT's middle into a west part for the units of
# BAND_B_WEST_UNITS and an east part for the rest (below).
set pat_box [$pat getBBox]
set west_east [snap_to_grid [expr {([$pat_box xMin] + [$pat_box xMax]) / 2}] $site_width $core_left]
set region [odb::dbRegion_create $block band_b]
odb::dbBox_create $region $west_east $core_bottom $output_west $split
odb::dbBox_create $region $output_west $core_bottom [expr {$core_right - $edge}] $output_bottom
odb::dbGroup_create $region band_b
set region [odb::dbRegion_create $block band_b_west]
odb::dbBox_create $region [expr {$core_left + $edge}] $core_bottom $west_east $split
odb::dbGroup_create $region band_b_west

# Hold the output sequencer at the east end of band B, beside the east pins
set region [odb::dbRegion_create $block output]
odb::dbBox_create $region $output_west $output_bottom [expr {$core_right - $edge}] $split
odb::dbGroup_create $region output

# Hold the ingest at the west end of band A
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
set ingest_east [snap_to_grid [expr {round($::env(INGEST_EAST) * $dbu)}] $site_width $core_left]
set region [odb::dbRegion_create $block ingest]
odb::dbBox_create $region [expr {$core_left + $edge}] $split $ingest_east [expr {$north_bottom - $halo}]
odb::dbGroup_create $region ingest

# Put the units of each region into its group
foreach {name units} [list ingest $::env(INGEST_UNITS) output $::env(OUTPUT_UNITS)] {
  set group [$block findGroup $name]
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach unit $units {
      if { [string first $unit $inst_name] == 0 } {
        $group addInst $inst
        break
      }
    }
  }
}

source [file join [file dirname [info script]] .. revision_b bands.tcl]
set count [assign_bands]
puts [format "Band B region up to y %.2f um: %d cells, %d left outside" [expr {$split * $um}] \
  [dict get $count B] [dict get $count A]]

# Hold one solver in the west part of band B and the other in the east part
# In the layout of the reset mends, global placement put solver 1's body west
# of PAT and its bearing scan at the east end beside the output sequencer,
# solver 0 east of PAT, and the control unit over PAT between them. The
# strip between HOLD0 and PAT then carried solver 1's 81 nets between its
# scan and the rest of it, and global routing overflowed by 12,764 tracks,
# most of them there, with the workload's energy 184,080 nJ against release
# 7.0's 172,104 (runs record "Reset mends"). A scan exchanges its partial
# sums with the rest of its solver at every bearing, and only its final
# bearings with the output sequencer. The units of BAND_B_WEST_UNITS go to
# the west part, and every
# other band B cell whose grouped neighbours all lie there joins them, in
# passes until none joins; the rest stay in the east part with the control
# unit and PAT's wrapper.
source [file join [file dirname [info script]] .. revision_e band_split.tcl]
set west_joined [split_band_b $::env(BAND_B_WEST_UNITS)]
set west_group [$block findGroup band_b_west]
set east_group [$block findGroup band_b]
puts [format "Band B split at x %.2f um: %d cells in the west part (%d joined), %d in the east part" \
  [expr {$west_east * $um}] [llength [$west_group getInsts]] $west_joined [llength [$east_group getInsts]]]

# Hold the FFT east of the ingest
# The region takes band A's full height, between the middle row's halo and
# the north row's, from FFT_WEST to FFT_EAST.
set fft_west [snap_to_grid [expr {round($::env(FFT_WEST) * $dbu)}] $site_width $core_left]
set fft_east [snap_to_grid [expr {min(round($::env(FFT_EAST) * $dbu), $core_right - $edge)}] $site_width $core_left]
set fft_box [list $fft_west [expr {$middle_top_edge + $halo}] $fft_east [expr {$north_bottom - $halo}]]
set region [odb::dbRegion_create $block fft]
odb::dbBox_create $region {*}$fft_box
set group [odb::dbGroup_create $region fft]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set inst_name [string map {\\ {}} [$inst getName]]
  foreach unit $::env(FFT_UNITS) {
    if { [string first $unit $inst_name] == 0 && [$inst getGroup] eq "NULL" } {
      $group addInst $inst
      break
    }
  }
}

# Let the FFT's own logic at the top level join its region
# A cell there joins the FFT's group when every grouped cell that it
# connects to lies in the FFT's group, in passes until none joins.
set fft_joined 0
for {set pass 0} {$pass < 10} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] } {
      continue
    }
    set votes [dict create fft 0 other 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour_group [[$other getInst] getGroup]
        if { [$other getInst] ne $inst && $neighbour_group ne "NULL" } {
          set name [$neighbour_group getName]
          dict incr votes [expr {$name eq "fft" ? "fft" : "other"}]
        }
      }
    }
    if { [dict get $votes fft] > 0 && [dict get $votes other] == 0 } {
      $group addInst $inst
      incr moved
    }
  }
  incr fft_joined $moved
  if { $moved == 0 } {
    break
  }
}

# Report the region and its fill
set fft_area 0.0
set fft_cells 0
foreach inst [$group getInsts] {
  set master [$inst getMaster]
  set fft_area [expr {$fft_area + double([$master getWidth]) * [$master getHeight]}]
  incr fft_cells
}
lassign $fft_box x_low y_low x_high y_high
set box_area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
puts [format "FFT region x %.2f to %.2f um, y %.2f to %.2f um: %d cells (%d joined), %.0f um2, %.3f of the region" \
  [expr {$x_low * $um}] [expr {$x_high * $um}] [expr {$y_low * $um}] [expr {$y_high * $um}] \
  $fft_cells $fft_joined [expr {$fft_area * $um * $um}] [expr {$fft_area / $box_area}]]
