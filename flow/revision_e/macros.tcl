# Macro rows and bands, revision E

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

# Split the height between the bands by revision D's placed cell area
# Band A (north of the middle row) and band B (south of it) take the same
# share of their free area as of revision D's placed cells, so both are
# filled alike. Besides the rows across the core, band A has the area
# under HOLD2, which is lower than the spectrum buffers, and band B the
# core west of the south row and the strip beside the cosine table.
set middle_height [tcl::mathfunc::max {*}[lmap inst $middle { macro_height $inst }]]
set north_height [tcl::mathfunc::max {*}[lmap inst $north { macro_height $inst }]]
set south_height [macro_height [lindex $south 0]]
set band_total [expr {($core_top - $core_bottom) - $north_height - $middle_height - $south_height}]
set extra_a [expr {double([macro_width [lindex $north end]]) * ($north_height - [macro_height [lindex $north end]])}]
set extra_b [expr {double($pat0_x - $core_left) * $south_height \
  + double([macro_width [lindex $middle 0]]) * ($middle_height - [macro_height [lindex $middle 0]])}]
set share_a [expr {double($::env(BAND_A_PLACED_AREA)) / ($::env(BAND_A_PLACED_AREA) + $::env(BAND_B_PLACED_AREA))}]
set band_a [expr {round(($share_a * (double($band_total) * $core_width + $extra_a + $extra_b) - $extra_a) / $core_width)}]
set middle_top [expr {$core_top - $north_height - $band_a}]
set middle_top [snap_to_grid $middle_top $site_height $core_bottom]
set middle_top [expr {$middle_top - $::env(BAND_A_ROWS_ADDED) * $site_height}]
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

# Hold the solvers in band B during global placement
# Without a region the placer put one solver north of the middle row, beside
# the holding buffers' pins, and spread the ingest south of it, against the
# data flow of the plan. One region covers band B up to the middle of the
# middle row. It takes the units of BAND_B_UNITS and every other cell that
# connects mostly to them, and no other cell may enter it. Strips of
# BAND_EDGE along the west and east core edges stay outside it for the port
# buffers that placement adds beside the pins. The region serves global
# placement only. It is removed after it, so that legalization, the clock
# tree and repair place their cells freely.
set middle_bottom [tcl::mathfunc::min {*}[lmap inst $middle { [$inst getBBox] yMin }]]
set middle_top_edge [tcl::mathfunc::max {*}[lmap inst $middle { [$inst getBBox] yMax }]]
set split [expr {($middle_bottom + $middle_top_edge) / 2}]
set split [expr {$core_bottom + (($split - $core_bottom) / $site_height) * $site_height}]
set edge [expr {round($::env(BAND_EDGE) * $dbu)}]
set output_west [snap_to_grid [expr {round($::env(OUTPUT_WEST) * $dbu)}] $site_width $core_left]
set south_top [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
# With BAND_B_WEST_UNITS set, band B is split at the south row's west edge
# into a west part for those units and an east part for the rest (below).
set split_band [expr {[info exists ::env(BAND_B_WEST_UNITS)] && $::env(BAND_B_WEST_UNITS) ne ""}]
set band_b_west_edge [expr {$core_left + $edge}]
if { $split_band } {
  set band_b_west_edge [tcl::mathfunc::min {*}[lmap inst $south { [$inst getBBox] xMin }]]
}
set region [odb::dbRegion_create $block band_b]
odb::dbBox_create $region $band_b_west_edge $core_bottom $output_west $split
odb::dbBox_create $region $output_west $core_bottom [expr {$core_right - $edge}] [expr {$south_top + $halo}]
odb::dbGroup_create $region band_b
if { $split_band } {
  set region [odb::dbRegion_create $block band_b_west]
  odb::dbBox_create $region [expr {$core_left + $edge}] $core_bottom $band_b_west_edge $split
  odb::dbGroup_create $region band_b_west
}

# Hold the output sequencer at the east end of band B
# Its record registers then sit beside the east pins, as in release 1.2,
# where the packer's output budget was closed. The region reaches from
# OUTPUT_WEST to the east edge strip, above the south row.
set region [odb::dbRegion_create $block output]
odb::dbBox_create $region $output_west [expr {$south_top + $halo}] [expr {$core_right - $edge}] $split
odb::dbGroup_create $region output

# Hold the ingest at the west end of band A
# Its region reaches from the middle of the middle row, through the gap
# beside the cosine table, to the north row's halo, and from the west edge
# strip to INGEST_EAST. Band A is too low to stack the FFT above it.
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
set ingest_east [snap_to_grid [expr {round($::env(INGEST_EAST) * $dbu)}] $site_width $core_left]
set region [odb::dbRegion_create $block ingest]
odb::dbBox_create $region [expr {$core_left + $edge}] $split $ingest_east [expr {$north_bottom - $halo}]
odb::dbGroup_create $region ingest

# Put the units of each region into its group
# A memory's wrapper goes with the region that faces its macro's pins.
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
puts [format "Band B region up to y %.2f um: %d cells, %d left outside" [expr {$split / double($dbu)}] \
  [dict get $count B] [dict get $count A]]

# Hold one solver west of the south row and the other over it
# In revision E's layout of the reset mends, global placement put each
# solver's bearing scan at the east end of band B beside the output
# sequencer, 1.4 mm from the rest of solver 1 in the west part, and the
# workload's energy missed its goal in both layouts of the reset mends
# (runs record "Reset mends"). A scan exchanges its partial sums with the rest of
# its solver at every bearing, and only its final bearings with the output
# sequencer. With BAND_B_WEST_UNITS set (revision E's make include sets
# it), those units go to the west part, every other band B cell whose
# grouped neighbours all lie there joins them, and the rest stay in the
# east part with the control unit and the pattern tables' wrappers.
if { $split_band } {
  source [file join [file dirname [info script]] band_split.tcl]
  set west_joined [split_band_b $::env(BAND_B_WEST_UNITS)]
  puts [format "Band B split at x %.2f um: %d cells in the west part (%d joined), %d in the east part" \
    [expr {$band_b_west_edge / double($dbu)}] [llength [[$block findGroup band_b_west] getInsts]] $west_joined \
    [llength [[$block findGroup band_b] getInsts]]]
}

# Hold the FFT east of the ingest
# The region takes band A's full height, between the middle row's halo and
# the north row's, from FFT_WEST to FFT_EAST, under SPEC2's pins and over
# HOLD0's and HOLD1's. FFT_EAST beyond the east edge strip ends it there.
set middle_top_edge [tcl::mathfunc::max {*}[lmap inst $middle { [$inst getBBox] yMax }]]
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
# Synthesis moved much of the FFT's address logic to the top level. A cell
# there joins the FFT's group when every grouped cell that it connects to
# lies in the FFT's group, in passes until none joins. Logic shared with
# the ingest, such as the spectrum buffers' request multiplexers, stays
# free. Clock, reset and wide nets
# are left out.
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
  [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}] \
  $fft_cells $fft_joined [expr {$fft_area / $dbu / $dbu}] [expr {$fft_area / $box_area}]]
