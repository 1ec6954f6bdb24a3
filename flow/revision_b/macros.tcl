# Macro rows and bands, revision B

source [file join [file dirname [info script]] .. macros.tcl]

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
set region [odb::dbRegion_create $block band_b]
odb::dbBox_create $region [expr {$core_left + $edge}] $core_bottom $output_west $split
odb::dbBox_create $region $output_west $core_bottom [expr {$core_right - $edge}] [expr {$south_top + $halo}]
odb::dbGroup_create $region band_b

# Hold the output sequencer at the east end of band B
# Its record registers then sit beside the east pins, as in release 1.2,
# where the packer's output budget was closed. The region reaches from
# OUTPUT_WEST to the east edge strip, above the south row.
set region [odb::dbRegion_create $block output]
odb::dbBox_create $region $output_west [expr {$south_top + $halo}] [expr {$core_right - $edge}] $split
odb::dbGroup_create $region output

# Hold the ingest in the south-west corner of band A
# Left free, the ingest moved east of the FFT, up to 1.5 mm from the input
# pins, and each input buffer then drove about 0.2 pF, which moved the
# inputs' setup and hold away from release 1.2's. Its region reaches from
# the middle of the middle row to INGEST_TOP and from the west edge strip
# to INGEST_EAST.
set ingest_east [snap_to_grid [expr {round($::env(INGEST_EAST) * $dbu)}] $site_width $core_left]
set ingest_top [snap_to_grid [expr {round($::env(INGEST_TOP) * $dbu)}] $site_height $core_bottom]
set region [odb::dbRegion_create $block ingest]
odb::dbBox_create $region [expr {$core_left + $edge}] $split $ingest_east $ingest_top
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

source [file join [file dirname [info script]] bands.tcl]
set count [assign_bands]
puts [format "Band B region up to y %.2f um: %d cells, %d left outside" [expr {$split / double($dbu)}] \
  [dict get $count B] [dict get $count A]]
