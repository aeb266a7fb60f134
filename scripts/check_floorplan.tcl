set failures 0
set target_utilization 56.0
set utilization_tolerance 1.5
set band_limit 60.0
set aspect 1.5
set aspect_tolerance 0.005
set channel_width 12.0
# the south band holds two session RAMs and the ten-track gap between them
set band_heights {north 84.0 south 84.48}

proc result { name passed detail } {
  global failures
  puts [format "%s %-18s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } {
    incr failures
  }
}

proc run_check { name script } {
  if { [catch { uplevel #0 $script } message] } {
    result $name 0 "could not run: $message"
  }
}

proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

# the pin or port behind a net, through buffers, inverters and clock gates
proc net_source { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength $inputs] == 1 && ![[$inst getMaster] isSequential] } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}

# scan inputs and output ports fed by a net, through buffers and inverters
proc net_loads { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $iterm
      } elseif { ![$master isSequential] && [$master getType] ne "BLOCK" } {
        set outputs [lmap out [$inst getITerms] { expr { [$out isOutputSignal] ? $out : [continue] } }]
        set inputs [lmap in [$inst getITerms] { expr { [$in isInputSignal] ? $in : [continue] } }]
        if { [llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" } {
          lappend pending [[lindex $outputs 0] getNet]
        }
      }
    }
  }
  return $found
}

# inputs
set paths {}
if { ![info exists ::env(RESULTS_DIR)] } {
  result inputs 0 "RESULTS_DIR is not set: run through the flow's 'make run'"
  finish
}
set placed_odb [expr { [info exists ::env(FLOORPLAN_CHECK_ODB)] ? $::env(FLOORPLAN_CHECK_ODB)
                       : "$::env(RESULTS_DIR)/3_place.odb" }]
set floorplan_odb "$::env(RESULTS_DIR)/2_floorplan.odb"
foreach path [list $placed_odb $floorplan_odb] {
  if { ![file exists $path] } {
    result inputs 0 "$path is missing"
    finish
  }
}
read_db $placed_odb
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
result inputs 1 "[file tail $placed_odb], [file tail $floorplan_odb]"

# flow settings
run_check settings {
  set expected {
    MAX_ROUTING_LAYER M7
    IO_PLACER_H {M4 M6}
    IO_PLACER_V M5
    PDN_TCL pdn.tcl
    TAPCELL_TCL taps.tcl
    MACRO_PLACEMENT_TCL macros.tcl
    IO_CONSTRAINTS pins.tcl
    POST_FLOORPLAN_TCL scan_swap.tcl
    POST_GLOBAL_PLACE_TCL post_global_place.tcl
  }
  dict for {name value} $expected {
    if { ![info exists ::env($name)] } {
      result settings 0 "$name is not set"
    } elseif { [string match *.tcl $value] } {
      result settings [expr { [file tail $::env($name)] eq $value }] "$name = $::env($name)"
    } else {
      result settings [expr { $::env($name) eq $value }] "$name = $::env($name), $value wanted"
    }
  }
  foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set actual [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $v / double($dbu) } }]
    set matches [expr { [llength $::env($name)] == 4 }]
    foreach a $actual s $::env($name) {
      if { $matches && abs($a - $s) > 0.001 } {
        set matches 0
      }
    }
    result settings $matches "$name = $::env($name), database [join $actual]"
  }
}

# outline
run_check outline {
  set width [expr { [$core dx] / double($dbu) }]
  set height [expr { [$core dy] / double($dbu) }]
  set ratio [expr { $height / $width }]
  result outline [expr { abs($ratio / $aspect - 1) <= $aspect_tolerance }] \
    [format "core %.3f x %.3f um, height over width %.4f, %.1f +/- %.1f%% wanted" \
      $width $height $ratio $aspect [expr { 100 * $aspect_tolerance }]]
}

# utilization at floorplan, on the scan-inserted netlist with taps
run_check utilization {
  foreach {stage db} [list floorplan $floorplan_db "this database" [ord::get_db]] {
    set this_block [[$db getChip] getBlock]
    set this_core [$this_block getCoreArea]
    set cells 0.0
    set macros 0.0
    foreach inst [$this_block getInsts] {
      set master [$inst getMaster]
      set area [expr { [$master getWidth] * double([$master getHeight]) }]
      if { [$master getType] eq "BLOCK" } {
        set macros [expr { $macros + $area }]
      } elseif { [string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER" } {
        set cells [expr { $cells + $area }]
      }
    }
    set percent [expr { 100.0 * ($cells + $macros) / ([$this_core dx] * double([$this_core dy])) }]
    set detail [format "%s %.1f%% (cells and taps %.0f um2, macros %.0f um2)" $stage $percent \
      [expr { $cells / $dbu / $dbu }] [expr { $macros / $dbu / $dbu }]]
    if { $stage eq "floorplan" } {
      result utilization [expr { abs($percent - $target_utilization) <= $utilization_tolerance }] \
        "$detail, $target_utilization +/- $utilization_tolerance wanted"
    } else {
      result utilization 1 "$detail, for reference"
    }
  }
}

# macros by query
set groups {
  profile fakeram7_64x256 *u_copy_path*u_profile_ram* 1 north
  template fakeram_256x128 *u_copy_path*gen_bank* 4 north
  session fakeram_256x64 *u_session_lookup*gen_bank* 4 south
  state fakeregfile_128x64 *u_session_state*gen_bank* 8 south
  descriptor fakeregfile_128x64 *u_descriptor_queue* 2 south
}
set macros {}
run_check macros {
  set total 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      incr total
    }
  }
  foreach {group master pattern count band} $groups {
    set found {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
        lappend found $inst
      }
    }
    result macros [expr { [llength $found] == $count }] "$group: [llength $found] $master, $count wanted"
    foreach inst $found {
      dict set macros $inst [list $group $band]
    }
  }
  result macros [expr { $total == [dict size $macros] }] "$total macros in the design, [dict size $macros] recognized"
}

# orientation, pin side, channel, grid, overlap and bands
run_check placement {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set track [[$tech findLayer M4] getPitch]
  set grid [$tech getManufacturingGrid]
  set north [expr { [$core yMax] - round([dict get $band_heights north] * $dbu) }]
  set south [expr { [$core yMin] + round([dict get $band_heights south] * $dbu) }]
  set order {north {} south {}}
  dict for {inst info} $macros {
    lassign $info group band
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}

    if { [$inst getOrient] ni {R0 MY} } {
      lappend problems "orientation [$inst getOrient]"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
         || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      lappend problems "outside the core"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site_width
         || [$box yMin] % $track } {
      lappend problems "off the site or M4 track grid"
    }

    # every signal pin on one vertical edge, facing a channel
    set west 0
    set east 0
    set other 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$iterm getBBox]
      if { [$pin xMin] == [$box xMin] } {
        incr west
      } elseif { [$pin xMax] == [$box xMax] } {
        incr east
      } else {
        incr other
      }
    }
    if { $other > 0 || ($west > 0 && $east > 0) } {
      lappend problems "pins on more than one edge"
    }
    set facing [expr { $west > 0 ? "west" : "east" }]
    set gap ""
    dict for {neighbour unused} $macros {
      set n [$neighbour getBBox]
      if { $neighbour eq $inst || [$n yMax] <= [$box yMin] || [$n yMin] >= [$box yMax] } {
        continue
      }
      set distance [expr { $facing eq "west" ? [$box xMin] - [$n xMax] : [$n xMin] - [$box xMax] }]
      if { $distance >= 0 && ($gap eq "" || $distance < $gap) } {
        set gap $distance
      }
      if { [$n xMin] < [$box xMax] && [$n xMax] > [$box xMin] } {
        lappend problems "overlaps [$neighbour getName]"
      }
    }
    if { $gap eq "" || abs($gap / double($dbu) - $channel_width) > 2 * $site_width / double($dbu) } {
      lappend problems "pins face [expr { $gap eq "" ? "no macro" : "a [expr { $gap / double($dbu) }] um gap" }]"
    }

    if { ($band eq "north" && [$box yMin] < $north) || ($band eq "south" && [$box yMax] > $south) } {
      lappend problems "not in the $band band"
    }
    dict lappend order $band [list [$box xMin] $group $name]

    result placement [expr { [llength $problems] == 0 }] \
      "$name [$inst getOrient] pins $facing[expr { [llength $problems] ? ": [join $problems {, }]" : "" }]"
  }

  # west to east order inside each band
  set wanted {north {profile template} south {session state descriptor}}
  foreach band {north south} {
    set sequence {}
    foreach entry [lsort -integer -index 0 [dict get $order $band]] {
      if { [lindex $sequence end] ne [lindex $entry 1] } {
        lappend sequence [lindex $entry 1]
      }
    }
    result placement [expr { $sequence eq [dict get $wanted $band] }] \
      "$band band from the west: [join $sequence {, }]"
  }
  set templates [lmap entry [lsort -integer -index 0 [dict get $order north]] {
    expr { [lindex $entry 1] eq "template" ? [lindex $entry 2] : [continue] } }]
  set banks [lmap name $templates { regexp -inline {[0-9]+} [lindex [regexp -inline {gen_bank\\?\[[0-9]+} $name] 0] }]
  result placement [expr { $banks eq {0 1 2 3} }] "templates from the west: banks [join $banks {, }]"
}

# halos, rows and channels
run_check keepouts {
  set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
  set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
  set short 0
  set crowded 0
  dict for {inst unused} $macros {
    set halo [$inst getHalo]
    if { $halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y
         || [$halo xMax] < $halo_x || [$halo yMax] < $halo_y } {
      incr short
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if { [$r xMax] > [$box xMin] - $halo_x + 1 && [$r xMin] < [$box xMax] + $halo_x - 1
           && [$r yMax] > [$box yMin] - $halo_y + 1 && [$r yMin] < [$box yMax] + $halo_y - 1 } {
        incr crowded
      }
    }
  }
  result keepouts [expr { $short == 0 }] "[dict size $macros] macros, $short without a halo of\
    $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
  result keepouts [expr { $crowded == 0 }] "$crowded rows inside a macro halo"

  # each channel is either free of rows, or tapped and under a blockage
  set taps {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
      lappend taps [$inst getBBox]
    }
  }
  set channels 0
  dict for {west unused} $macros {
    set a [$west getBBox]
    dict for {east unused} $macros {
      set b [$east getBBox]
      set left [$a xMax]
      set right [$b xMin]
      set bottom [expr { max([$a yMin], [$b yMin]) }]
      set top [expr { min([$a yMax], [$b yMax]) }]
      if { abs(($right - $left) / double($dbu) - $channel_width) > 0.2 || $top <= $bottom } {
        continue
      }
      incr channels
      set covered 0
      foreach blockage [$block getBlockages] {
        set c [$blockage getBBox]
        if { [$c xMin] <= $left && [$c xMax] >= $right && [$c yMin] <= $bottom && [$c yMax] >= $top } {
          set covered 1
        }
      }
      set rows 0
      set bare 0
      foreach row [$block getRows] {
        set r [$row getBBox]
        if { [$r xMin] >= $left && [$r xMax] <= $right && [$r yMin] >= $bottom && [$r yMax] <= $top } {
          incr rows
          set tapped 0
          foreach t $taps {
            if { [$t yMin] == [$r yMin] && [$t xMin] >= [$r xMin] && [$t xMax] <= [$r xMax] } {
              set tapped 1
              break
            }
          }
          incr bare [expr { !$tapped }]
        }
      }
      set detail [format "channel %.2f-%.2f x %.2f-%.2f um: %d rows, %d without a tap, %s" \
        [expr { $left / double($dbu) }] [expr { $right / double($dbu) }] \
        [expr { $bottom / double($dbu) }] [expr { $top / double($dbu) }] \
        $rows $bare [expr { $covered ? "blockage over it" : "no blockage" }]]
      result keepouts [expr { $rows == 0 || ($bare == 0 && $covered) }] $detail
    }
  }
  result keepouts [expr { $channels == 10 }] "$channels channels between facing macros, 10 wanted"
}

# pin sides, regions and layers
run_check pins {
  set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set sides {}
  set layers {}
  set east_low ""
  set east_high ""
  set unplaced {}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED} } {
      lappend unplaced $name
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [$box xMin] == [$die xMin] } {
      set side west
    } elseif { [$box xMax] == [$die xMax] } {
      set side east
    } elseif { [$box yMin] == [$die yMin] } {
      set side south
    } else {
      set side north
    }
    switch -glob -- $name {
      core_clk - core_rst_n { set wanted west
                              set inside [expr { abs($y - $middle) <= 5 * $dbu }] }
      in_* { set wanted west
             set inside 1 }
      orig_* { set wanted east
               set inside [expr { $y >= $middle }] }
      copy_* { set wanted east
               set inside [expr { $y <= $middle }] }
      desc_* - tm_clk - tm_rst_n { set wanted east
                                   set inside [expr { $y <= $middle }] }
      scan_* { set wanted south
               set inside 1 }
      default { set wanted none
                set inside 0 }
    }
    set prefix [lindex [split $name _] 0]
    dict lappend sides "$prefix $side" $name
    if { $side ne $wanted || !$inside } {
      lappend misplaced "$name ($side)"
    }
    if { ($side in {west east} && $layer ni {M4 M6}) || ($side eq "south" && $layer ne "M5") } {
      dict lappend layers $layer $name
    }
    if { $side eq "east" } {
      set east_low [expr { $east_low eq "" ? $y : min($east_low, $y) }]
      set east_high [expr { $east_high eq "" ? $y : max($east_high, $y) }]
    }
  }
  result pins [expr { [llength $unplaced] == 0 }] "[llength $unplaced] unplaced[expr { [llength $unplaced] ? ", first [lindex $unplaced 0]" : "" }]"
  dict for {key names} $sides {
    result pins 1 "[llength $names] $key"
  }
  result pins [expr { [llength $misplaced] == 0 }] \
    "[llength $misplaced] off their edge or region[expr { [llength $misplaced] ? ", first [lindex $misplaced 0]" : "" }]"
  result pins [expr { [dict size $layers] == 0 }] "layers: [expr { [dict size $layers] ? [dict keys $layers] : "M4 and M6 west and east, M5 south" }]"
  set span [expr { ($east_high - $east_low) / double([$die dy]) }]
  result pins [expr { $span >= 0.9 }] [format "east pins span %.0f%% of the edge" [expr { 100 * $span }]]
}

# scan flops and chains
run_check scan {
  set plain {}
  set flops {}
  set unenabled 0
  set spares 0
  set loose_spares {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" || ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    # a spare flip-flop (flow/hooks/spare_cells.tcl) is on no chain: every input of it is tied low
    if { [string match spare_* [$inst getName]] } {
      incr spares
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set driver [expr { [$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput] }]
          if { $driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
            lappend loose_spares "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      continue
    }
    if { ![string match SDFH* [$master getName]] } {
      lappend plain [$inst getName]
      continue
    }
    dict set flops $inst 0
    set enable [net_source [[$inst findITerm SE] getNet]]
    if { ![string match *dbBTerm* $enable] || [$enable getName] ne "scan_en" } {
      incr unenabled
    }
  }
  result scan [expr { [llength $plain] == 0 }] "[dict size $flops] scan flops, [llength $plain] other flops"
  result scan [expr { $unenabled == 0 }] "$unenabled scan flops with SE not on scan_en"
  result scan [expr { [llength $loose_spares] == 0 }] \
    "$spares spare flip-flops apart from the chains, [llength $loose_spares] inputs of them not tied low[expr { [llength $loose_spares] ? ": [lrange $loose_spares 0 4]" : "" }]"

  for { set k 0 } { $k < 8 } { incr k } {
    set wanted_domain [expr { $k < 7 ? "core_clk" : "tm_clk" }]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      result scan 0 "chain $k: scan_in\[$k\] or scan_out\[$k\] is missing"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set problem ""
    set last ""
    while { $problem eq "" } {
      set loads [net_loads $net]
      if { $scan_out in $loads } {
        break
      }
      set next [lmap load $loads { expr { [string match *dbITerm* $load] ? $load : [continue] } }]
      if { [llength $next] != 1 } {
        set problem "[llength $next] scan inputs after [expr { $last eq "" ? "scan_in" : [$last getName] }]"
        break
      }
      set last [[lindex $next 0] getInst]
      if { ![dict exists $flops $last] || [dict get $flops $last] } {
        set problem "[$last getName] is not an unvisited scan flop"
        break
      }
      dict set flops $last 1
      incr length
      set root [net_source [[$last findITerm CLK] getNet]]
      if { ![string match *dbBTerm* $root] || [$root getName] ne $wanted_domain } {
        set problem "[$last getName] is not on $wanted_domain"
      }
      set net [[$last findITerm QN] getNet]
    }
    if { $problem eq "" && $last ne "" } {
      set source [net_source [[$last findITerm D] getNet]]
      set first 0
      if { [string match *dbBTerm* $source] } {
        set first [string match *_rst_n [$source getName]]
      } elseif { [string match *dbITerm* $source] && [string match SDFH* [[[$source getInst] getMaster] getName]] } {
        set first [expr { [net_source [[[$source getInst] findITerm CLK] getNet]] ne $root }]
      }
      if { $first } {
        set problem "ends on the synchronizer first stage [$last getName]"
      }
    }
    result scan [expr { $problem eq "" && $length > 0 }] \
      "chain $k: $length flops on $wanted_domain[expr { $problem eq "" ? "" : ", $problem" }]"
  }
  set missed 0
  dict for {inst visited} $flops {
    incr missed [expr { !$visited }]
  }
  result scan [expr { $missed == 0 }] "$missed scan flops in no chain"
}

# routing layers
run_check layers {
  set top [[$tech findLayer M7] getRoutingLevel]
  set high_signals 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top } {
          incr high_signals
        }
      }
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
        if { $opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT] } {
          set level [[$decoder getLayer] getRoutingLevel]
        } elseif { $opcode == $::odb::dbWireDecoder_TECH_VIA } {
          set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif { $opcode == $::odb::dbWireDecoder_VIA } {
          set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
        } else {
          continue
        }
        if { $level > $top } {
          incr high_signals
        }
      }
    }
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getRoutingLevel] > $top } {
        incr high_signals
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if { [[$box getTechLayer] getRoutingLevel] > $top } {
            incr high_signals
          }
        }
      }
    }
  }
  result layers [expr { $high_signals == 0 }] "$high_signals signal shapes, guides or pins above M7"

  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    result layers [expr { $pin_layers eq {M8 M9} }] "$supply block pins on [join $pin_layers {, }]"
  }
}

# supply connections
run_check supply {
  set wrong 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        incr wrong
      }
    }
  }
  result supply [expr { $wrong == 0 }] "$wrong supply pins off a supply net of their kind"
  foreach supply {VDD VSS} {
    if { [catch { check_power_grid -net $supply } message] } {
      result supply 0 "$supply: check_power_grid: $message"
    } else {
      result supply 1 "$supply: check_power_grid clean"
    }
  }
}

# density by band at placement, cells by their centre and macros whole
run_check bands {
  set north [expr { [$core yMax] - round([dict get $band_heights north] * $dbu) }]
  set south [expr { [$core yMin] + round([dict get $band_heights south] * $dbu) }]
  set bands [list north $north [$core yMax] middle $south $north south [$core yMin] $south]
  set used {north 0.0 middle 0.0 south 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # fillers and decaps (CORE SPACER) only take up what is left once routing is done
    if { ([$master getType] ne "BLOCK" && ![string match CORE* [$master getType]])
         || [$master getType] eq "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach {band low high} $bands {
      if { $y >= $low && $y < $high } {
        dict set used $band [expr { [dict get $used $band] + [$box getDX] * double([$box getDY]) }]
      }
    }
  }
  foreach {band low high} $bands {
    set percent [expr { 100.0 * [dict get $used $band] / ([$core dx] * double($high - $low)) }]
    set line [format "%s band %.1f um high: %.1f%%, at most %.0f%% wanted" \
      $band [expr { ($high - $low) / double($dbu) }] $percent $band_limit]
    result bands [expr { $percent <= $band_limit }] $line
  }
}

finish
