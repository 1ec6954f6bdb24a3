# Macro rows and bands, revision C

source [file join [file dirname [info script]] .. revision_b macros.tcl]

# Hold the FFT under the spectrum buffers' pins
# In revision B the FFT sat east of the spectrum buffers, and its address
# and data nets ran up to 1.4 mm to the pin registers of SPEC0 and the
# cosine table. Its region spans the three spectrum buffers from FFT_WEST
# to FFT_EAST, from the top of the ingest region to the halo under the
# north row, so the FFT lies between the spectrum buffers' pins and the
# ingest, which holds the cosine table's wrapper. The spectrum buffers'
# wrappers go with it, because their pin registers belong at those pins.
# The corner west of FFT_WEST stays free: with the region reaching the
# west edge strip, the scan enable and test mode trees had no room beside
# their pins and missed by 0.75 ns at placement.
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
set fft_west [snap_to_grid [expr {round($::env(FFT_WEST) * $dbu)}] $site_width $core_left]
set fft_east [snap_to_grid [expr {round($::env(FFT_EAST) * $dbu)}] $site_width $core_left]
set fft_box [list $fft_west $ingest_top $fft_east [expr {$north_bottom - $halo}]]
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
# free for the band A area south of the region. Clock, reset and wide nets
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
