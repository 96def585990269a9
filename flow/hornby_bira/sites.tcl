# Placement on free sites

# Return whether a cell of the given width fits at x, y without overlap
proc site_free { x y width } {
  set left [ord::microns_to_dbu $x]
  set right [ord::microns_to_dbu [expr { $x + $width }]]
  set bottom [ord::microns_to_dbu $y]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $right && [$box xMax] > $left && [$box yMin] <= $bottom && [$box yMax] > $bottom } {
      return 0
    }
  }
  return 1
}

# Return the lowest row at or above y that spans x, as {y orient}
proc row_above { x y } {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [ord::dbu_to_microns [$box yMin]]
    if { $row_y >= $y && ($found eq "" || $row_y < [lindex $found 0])
         && [ord::dbu_to_microns [$box xMin]] <= $x && [ord::dbu_to_microns [$box xMax]] > $x } {
      set found [list $row_y [$row getOrient]]
    }
  }
  if { $found eq "" } {
    error "sites: no row above $y at $x"
  }
  return $found
}

# Place a cell on the free site nearest to x in the given row and fix it
proc place_firm { inst x row } {
  set site 0.054
  lassign $row y orient
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set base [expr { round(($x - $width / 2) / $site) * $site }]
  set core [[ord::get_db_block] getCoreArea]
  set left [ord::dbu_to_microns [$core xMin]]
  set right [ord::dbu_to_microns [$core xMax]]
  for { set step 0 } { $step < 80 } { incr step } {
    foreach candidate [list [expr { $base + $step * $site }] [expr { $base - $step * $site }]] {
      if { $candidate >= $left && $candidate + $width <= $right && [site_free $candidate $y $width] } {
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $candidate] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        return $candidate
      }
    }
  }
  error "sites: no free site near $x for [$inst getName]"
}
