# second step of the metal-only trial (make metal-eco-trial): puts the released layout's fillers and decaps
# back into the routed edit, each under its own name, master, place and orientation, and checks that the
# result is a metal-only change of the start. filler_placement can't serve: it picks each filler's
# threshold flavour from its neighbours, and the ECO stage's threshold swaps came after the flow placed
# the fillers, so on run metaltrial3 it gave 936 fillers and decaps the other flavour, a change of the
# implant layers. Run through ORFS's 'run' target with
#   TRIAL_ODB      the start (the release's 6_final.odb)
#   TRIAL_SDC      its SDC, copied beside the result
#   TRIAL_DIR      the variant's results folder, which holds metal_eco_routed.odb
#   FILL_CELLS     the flow's filler and decap cells
# It writes TRIAL_DIR/6_1_fill.odb and 6_1_fill.sdc, and fails when any cell differs from the start.
set masters $::env(FILL_CELLS)
proc cell_key { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# the start, in a database of its own
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(TRIAL_ODB)
set start [dict create]
set start_fillers {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start [$inst getName] [cell_key $inst]
  if { [lsearch -exact $masters [[$inst getMaster] getName]] >= 0 } {
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}

read_db $::env(TRIAL_DIR)/metal_eco_routed.odb
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if { [lsearch -exact $masters [[$inst getMaster] getName]] >= 0 } {
    error "metal eco fillers: the routed edit already holds filler [$inst getName]"
  }
}
foreach filler $start_fillers {
  lassign $filler name master_name location orient status
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "metal eco fillers: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    error "metal eco fillers: $name can't be made"
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
global_connect
puts "metal eco fillers: [llength $start_fillers] fillers and decaps put back as released"

# a metal-only change adds, moves, resizes and removes no cell, fillers included
set changed 0
set added 0
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if { ![dict exists $start $name] } {
    incr added
  } elseif { [dict get $start $name] ne [cell_key $inst] } {
    incr changed
  }
}
set removed 0
foreach name [dict keys $start] {
  if { ![dict exists $now $name] } {
    incr removed
  }
}
puts "metal eco fillers: [dict size $now] cells against [dict size $start] at the start:\
  $added added, $removed removed, $changed moved, resized or re-oriented"
if { $added > 0 || $removed > 0 || $changed > 0 } {
  error "metal eco fillers: not a metal-only change"
}
check_placement
write_db $::env(TRIAL_DIR)/6_1_fill.odb
file copy -force $::env(TRIAL_SDC) $::env(TRIAL_DIR)/6_1_fill.sdc
