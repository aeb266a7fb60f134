# Free sites for cells placed and fixed by hand (port buffers, spare cells).
# free_sites gives the rows by their lower edge, each as {x_min x_max site_width orientation}, their
# lower edges in order, and the stretches of each row taken by fixed cells, as {x_min x_max}
proc free_sites { block } {
  set rows_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return [list $rows_at [lsort -integer [dict keys $rows_at]] $occupied]
}

proc row_free { occupied y low high } {
  if { ![dict exists $occupied $y] } {
    return 1
  }
  foreach stretch [dict get $occupied $y] {
    lassign $stretch a b
    if { $low < $b && $high > $a } {
      return 0
    }
  }
  return 1
}

# the legal place nearest to (x, y) for a cell of the given width: on the site grid of a row, inside it
# and clear of every cell there; rows are tried in order of their distance, and the search ends once a
# row is farther than the best place found
proc nearest_place { rows_at row_ys occupied x y width reach } {
  set near {}
  foreach row_y $row_ys {
    set dy [expr { abs($row_y - $y) }]
    if { $dy <= $reach } {
      lappend near [list $dy $row_y]
    }
  }
  set best ""
  foreach entry [lsort -integer -index 0 $near] {
    lassign $entry dy row_y
    if { $best ne "" && $dy >= [lindex $best 0] } {
      break
    }
    foreach row [dict get $rows_at $row_y] {
      lassign $row row_low row_high site orient
      set start [expr { $row_low + $site * round(($x - $width / 2 - $row_low) / double($site)) }]
      set start [expr { min(max($start, $row_low), $row_high - $width) }]
      for { set step 0 } { $step * $site <= 2 * $reach } { incr step } {
        set found 0
        foreach candidate [list [expr { $start - $step * $site }] [expr { $start + $step * $site }]] {
          if { $candidate < $row_low || $candidate + $width > $row_high } {
            continue
          }
          if { [row_free $occupied $row_y $candidate [expr { $candidate + $width }]] } {
            set cost [expr { $dy + abs($candidate + $width / 2 - $x) }]
            if { $best eq "" || $cost < [lindex $best 0] } {
              set best [list $cost $candidate $row_y $orient]
            }
            set found 1
          }
        }
        if { $found || ($best ne "" && $dy + $step * $site > [lindex $best 0]) } {
          break
        }
      }
    }
  }
  return $best
}


# places a cell of a master at the free site nearest to (x, y), fixed and kept from the resizer, and marks
# the site taken; returns the distance in dbu, or fails
proc place_fixed { inst x y reach rows_var occupied_var } {
  upvar $rows_var rows
  upvar $occupied_var occupied
  lassign $rows rows_at row_ys
  set width [[$inst getMaster] getWidth]
  set place [nearest_place $rows_at $row_ys $occupied $x $y $width $reach]
  if { $place eq "" } {
    utl::error FLW 341 "no free site near [$inst getName]"
  }
  lassign $place cost place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
  dict lappend occupied $place_y [list $place_x [expr { $place_x + $width }]]
  return $cost
}
