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
set region [odb::dbRegion_create $block band_b]
odb::dbBox_create $region [expr {$core_left + $edge}] $core_bottom [expr {$core_right - $edge}] $split
odb::dbGroup_create $region band_b

source [file join [file dirname [info script]] bands.tcl]
set count [assign_bands]
puts [format "Band B region up to y %.2f um: %d cells, %d left outside" [expr {$split / double($dbu)}] \
  [dict get $count B] [dict get $count A]]
