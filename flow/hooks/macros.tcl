set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set track [[$tech findLayer M4] getPitch]
set channel [expr { round(12.0 * $dbu) }]
set mouth [expr { round(6.0 * $dbu) }]
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set keepout_x [expr { round($keepout_x * $dbu) }]
set keepout_y [expr { round($keepout_y * $dbu) }]

proc macros_of { block master pattern count } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      set index 0
      regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 311 "macro placement: $count $master under $pattern expected,\
      [llength $found] found"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# macro x on the site grid, y on the M4 track so that pins land on tracks
proc place_at { inst x y orient x0 site_width track } {
  set x [expr { $x0 + $site_width * int(ceil(($x - $x0) / double($site_width))) }]
  set y [expr { $track * int(ceil($y / double($track))) }]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [[$inst getBBox] xMax]
}

set profile [macros_of $block fakeram7_64x256 *u_copy_path*u_profile_ram* 1]
set templates [macros_of $block fakeram_256x128 *u_copy_path*gen_bank* 4]
set sessions [macros_of $block fakeram_256x64 *u_session_lookup*gen_bank* 4]
set states [macros_of $block fakeregfile_128x64 *u_session_state*gen_bank* 8]
set descriptors [concat \
  [macros_of $block fakeregfile_128x64 *u_descriptor_queue*u_orig_ram* 1] \
  [macros_of $block fakeregfile_128x64 *u_descriptor_queue*u_copy_ram* 1]]

# north band: profile RAM flush west, then two facing template pairs
set profile_height [[$profile getMaster] getHeight]
set template_height [[[lindex $templates 0] getMaster] getHeight]
set edge [place_at $profile $x0 [expr { $y1 - $profile_height }] MY $x0 $site_width $track]
set y [expr { $y1 - $template_height }]
set edge [place_at [lindex $templates 0] [expr { $edge + $channel }] $y MY $x0 $site_width $track]
set edge [place_at [lindex $templates 1] [expr { $edge + $channel }] $y R0 $x0 $site_width $track]
set edge [place_at [lindex $templates 2] $edge $y MY $x0 $site_width $track]
set edge [place_at [lindex $templates 3] [expr { $edge + $channel }] $y R0 $x0 $site_width $track]
if { $x1 - $edge < $channel } {
  utl::error FLW 312 "macro placement: north band leaves [expr { ($x1 - $edge) / double($dbu) }] um\
    at the east edge, [expr { $channel / double($dbu) }] um needed for pin escape"
}
puts "macro placement: north band ends [expr { ($x1 - $edge) / double($dbu) }] um from the east edge"

# south band: session, state and descriptor RAMs back to back, spare width split west and east
set session_width [[[lindex $sessions 0] getMaster] getWidth]
set session_height [[[lindex $sessions 0] getMaster] getHeight]
set regfile_width [[[lindex $states 0] getMaster] getWidth]
set regfile_height [[[lindex $states 0] getMaster] getHeight]
set south_width [expr { 2 * $session_width + 6 * $regfile_width + 4 * $channel }]
set spare [expr { $x1 - $x0 - $south_width }]
if { $spare < 0 } {
  utl::error FLW 313 "macro placement: south band needs [expr { $south_width / double($dbu) }] um"
}

# the lowest read pin of a session or state RAM lies 0.048 um above its edge, and its wiring broke M4 spacing
# against the session bank below where they abutted (run full1), so every stack has a ten-track gap
set stack_gap [expr { 10 * $track }]
set edge [expr { $x0 + $spare / 2 }]
foreach {column orient gap} {0 MY 0 1 R0 1} {
  set x [expr { $edge + $gap * $channel }]
  foreach row {0 1} {
    set next [place_at [lindex $sessions [expr { 2 * $column + $row }]] $x \
      [expr { $y0 + $row * ($session_height + $stack_gap) }] $orient $x0 $site_width $track]
  }
  set edge $next
}
foreach {column orient gap} {0 MY 0 1 R0 1 2 MY 0 3 R0 1} {
  set x [expr { $edge + $gap * $channel }]
  foreach row {0 1} {
    set next [place_at [lindex $states [expr { 4 * $row + $column }]] $x \
      [expr { $y0 + $row * ($regfile_height + $stack_gap) }] $orient $x0 $site_width $track]
  }
  set edge $next
}
set edge [place_at [lindex $descriptors 0] $edge $y0 MY $x0 $site_width $track]
set edge [place_at [lindex $descriptors 1] [expr { $edge + $channel }] $y0 R0 $x0 $site_width $track]
puts "macro placement: south band ends [expr { ($x1 - $edge) / double($dbu) }] um from the east edge"

# halos, and firm so that no later step moves them
set macros [concat $profile $templates $sessions $states $descriptors]
foreach inst $macros {
  odb::dbBox_create $inst $keepout_x $keepout_y $keepout_x $keepout_y
  $inst setPlacementStatus FIRM
}

# soft blockages over each channel and its open ends
set channels {}
foreach west $macros {
  set a [$west getBBox]
  foreach east $macros {
    set b [$east getBBox]
    set gap [expr { [$b xMin] - [$a xMax] }]
    set bottom [expr { max([$a yMin], [$b yMin]) }]
    set top [expr { min([$a yMax], [$b yMax]) }]
    if { abs($gap - $channel) < $dbu && $top > $bottom } {
      lappend channels [list [$a xMax] $bottom [$b xMin] $top]
    }
  }
}
set blockages 0
foreach box $channels {
  lassign $box left bottom right top
  set low $bottom
  set high $top
  if { $bottom > $y0 && [lsearch -glob $channels "$left * $right $bottom"] < 0 } {
    set low [expr { $bottom - $mouth }]
  }
  if { $top < $y1 && [lsearch -glob $channels "$left $top $right *"] < 0 } {
    set high [expr { $top + $mouth }]
  }
  set blockage [odb::dbBlockage_create $block $left $low $right $high]
  $blockage setSoft
  incr blockages
}
puts "macro placement: [llength $macros] macros fixed, $blockages channel blockages"
