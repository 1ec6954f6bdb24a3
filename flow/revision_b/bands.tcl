# Band B group of global placement

# Put every movable cell that belongs in band B into its group
# A cell of a unit in BAND_B_UNITS belongs there, and a cell of a unit in
# BAND_A_UNITS does not. Every other cell joins band B when the cells it
# connects to lie in band B alone, in passes until no cell joins, and stays
# outside otherwise, so that logic between the bands is placed in one piece.
# Clock, reset and wide nets are left out. Returns the number of cells in
# and out of band B.
proc assign_bands {} {
  set block [ord::get_db_block]
  set group [$block findGroup band_b]
  set band_of {}
  set count [dict create A 0 B 0]
  set others {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
      continue
    }
    if { [$inst getGroup] ne "NULL" } {
      dict set band_of $inst [expr {[[$inst getGroup] getName] in {band_b output} ? "B" : "A"}]
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set found ""
    foreach band {A B} {
      foreach unit $::env(BAND_${band}_UNITS) {
        if { [string first $unit $name] == 0 } {
          set found $band
        }
      }
    }
    if { $found ne "" } {
      dict set band_of $inst $found
      dict incr count $found
    } else {
      lappend others $inst
    }
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set left {}
    set moved 0
    foreach inst $others {
      set votes [dict create A 0 B 0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour ne $inst && [dict exists $band_of $neighbour] } {
            dict incr votes [dict get $band_of $neighbour]
          }
        }
      }
      if { [dict get $votes B] > 0 && [dict get $votes A] == 0 } {
        dict set band_of $inst B
        dict incr count B
        incr moved
      } else {
        lappend left $inst
      }
    }
    set others $left
    if { $moved == 0 } {
      break
    }
  }
  dict incr count A [llength $others]
  dict for {inst band} $band_of {
    if { $band eq "B" && [$inst getGroup] eq "NULL" } {
      $group addInst $inst
    }
  }
  return $count
}
