# West part of band B for global placement

# Move the cells of the units in west_units from the band_b group to the
# band_b_west group, and let every other band B cell whose grouped
# neighbours all lie in band_b_west join it, in passes until none joins.
# Units listed in BAND_B_UNITS stay where they are unless named in
# west_units. Clock, reset and wide nets are left out of the vote. Returns
# the number of cells that joined.
proc split_band_b { west_units } {
  set block [ord::get_db_block]
  set west_group [$block findGroup band_b_west]
  set east_group [$block findGroup band_b]
  set west_cells 0
  foreach inst [$east_group getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach unit $west_units {
      if { [string first $unit $inst_name] == 0 } {
        $east_group removeInst $inst
        $west_group addInst $inst
        incr west_cells
        break
      }
    }
  }
  if { $west_cells == 0 } {
    utl::error FLW 214 "No cell of the west units ($west_units) is in band B."
  }
  set joined 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set moved 0
    foreach inst [$east_group getInsts] {
      set inst_name [string map {\\ {}} [$inst getName]]
      set listed 0
      foreach unit $::env(BAND_B_UNITS) {
        if { [string first $unit $inst_name] == 0 } {
          set listed 1
          break
        }
      }
      if { $listed } {
        continue
      }
      set votes [dict create west 0 other 0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour_group [[$other getInst] getGroup]
          if { [$other getInst] ne $inst && $neighbour_group ne "NULL" } {
            dict incr votes [expr {[$neighbour_group getName] eq "band_b_west" ? "west" : "other"}]
          }
        }
      }
      if { [dict get $votes west] > 0 && [dict get $votes other] == 0 } {
        $east_group removeInst $inst
        $west_group addInst $inst
        incr moved
      }
    }
    incr joined $moved
    if { $moved == 0 } {
      break
    }
  }
  return $joined
}
