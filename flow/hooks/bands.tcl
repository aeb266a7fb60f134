# Band capacities for global placement.
#
# Global placement fills every open row it is drawn to up to its density target,
# whatever band the row is in, so the macro bands would end over the 60% band limit
# while the middle band had room. Before global placement this hook closes rows of
# the north and south bands, with blockages of zero density, until what global
# placement may put in each of them (the open rows times its density target, plus
# the taps already there) is no more than the cell area that keeps the band at
# its target share:
#   north: the lowest rows stay open, next to the middle band, and the rest close;
#   south: the lowest rows stay open, beside the RAMs and their pins, and the
#          rows at the top of the band close, so that the overflow goes just
#          across the line into the middle band.
# The targets sit under 60% by what the flow adds after global placement: repair
# and legalization, then the clock trees and hold buffers (about 4% and 6% of the
# cell area in the runs recorded in runs/README.rst). flow/hooks/release_bands.tcl
# removes the blockages before placement repair.
set band_targets {north 0.590 south 0.565}
# the south band holds two session RAMs and the ten-track gap between them
set band_heights {north 84.0 south 84.48}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density $::env(PLACE_DENSITY)
set limits [dict create \
  north [list [expr { [$core yMax] - round([dict get $band_heights north] * $dbu) }] [$core yMax]] \
  south [list [$core yMin] [expr { [$core yMin] + round([dict get $band_heights south] * $dbu) }]]]

proc band_area { box } {
  expr { [$box getDX] * double([$box getDY]) }
}

# soft blockages (the channels) are already closed to global placement
set soft {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft [$blockage getBBox]
  }
}

set closed 0
foreach band {north south} {
  lassign [dict get $limits $band] low high
  set band_area [expr { [$core dx] * double($high - $low) }]

  # macros and taps of the band, by their centre as the floorplan check counts them
  set fixed 0.0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if { $type ne "BLOCK" && $type ne "CORE_WELLTAP" } {
      continue
    }
    set box [$inst getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $y >= $low && $y < $high } {
      set fixed [expr { $fixed + [band_area $box] }]
    }
  }
  set room [expr { [dict get $band_targets $band] * $band_area - $fixed }]

  # open rows of the band, as pieces of rows outside the soft blockages
  set pieces {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r yMin] < $low || [$r yMax] > $high } {
      continue
    }
    set spans [list [list [$r xMin] [$r xMax]]]
    foreach b $soft {
      if { [$b yMin] > [$r yMin] || [$b yMax] < [$r yMax] } {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span left right
        if { [$b xMax] <= $left || [$b xMin] >= $right } {
          lappend cut $span
          continue
        }
        if { [$b xMin] > $left } {
          lappend cut [list $left [$b xMin]]
        }
        if { [$b xMax] < $right } {
          lappend cut [list [$b xMax] $right]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span left right
      lappend pieces [list $left $right [$r yMin] [$r yMax]]
    }
  }

  # rows stay open from the bottom of the band up while their capacity fits the room
  set pieces [lsort -integer -index 2 $pieces]
  set capacity 0.0
  set cut_at $high
  foreach piece $pieces {
    lassign $piece left right bottom top
    set capacity [expr { $capacity + $density * ($right - $left) * double($top - $bottom) }]
    if { $capacity > $room } {
      set cut_at $bottom
      break
    }
  }

  # the rows from there up are closed, merged into rectangles of equal extent
  set columns {}
  set open_area 0.0
  foreach piece $pieces {
    lassign $piece left right bottom top
    if { $bottom >= $cut_at } {
      dict lappend columns "$left $right" $bottom $top
    } else {
      set open_area [expr { $open_area + ($right - $left) * double($top - $bottom) }]
    }
  }
  set band_closed 0
  dict for {span extents} $columns {
    lassign $span left right
    set extents [lsort -integer -stride 2 -index 0 $extents]
    set start ""
    foreach {bottom top} [concat $extents {{} {}}] {
      if { $start ne "" && $bottom ne $end } {
        set blockage [odb::dbBlockage_create $block $left $start $right $end]
        $blockage setMaxDensity 0
        incr band_closed
        set start ""
      }
      if { $bottom eq "" } {
        break
      }
      if { $start eq "" } {
        set start $bottom
      }
      set end $top
    }
  }
  incr closed $band_closed
  puts [format "band density: %s band, target %.1f%%, %.0f um2 of macros and taps, %.0f um2 of room;\
    rows open up to %.2f um (%.0f um2, %.0f um2 at density %.2f), %d areas above closed to global placement" \
    $band [expr { 100 * [dict get $band_targets $band] }] [expr { $fixed / $dbu / $dbu }] \
    [expr { $room / $dbu / $dbu }] [expr { $cut_at / double($dbu) }] [expr { $open_area / $dbu / $dbu }] \
    [expr { $density * $open_area / $dbu / $dbu }] $density $band_closed]
}
puts "band density: $closed band blockages"
