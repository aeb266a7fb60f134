# Spare cells for metal-only fixes
#
# Clusters of unused gates and one scan flip-flop, placed once the logic has its global places, fixed
# there and kept from the resizer, so that a fix after tape-out can be made in the metal layers alone.
# Eighteen clusters stand on a grid over the middle band's logic, and six beside each edge's port
# registers, at the means of those registers taken six groups along the edge. Each cluster holds the
# gates that a small logic fix of this design asks for, from the approved list: three inverters, three
# NAND2, three NOR2, an AOI21, an OAI21, an AOI22, an OAI22, two buffers and one SDFHx1 scan flip-flop,
# whose QN can also serve as an inverted register output. Every input is tied low through the cluster's
# own tie cell; outputs are open. All of them are named spare_<cluster>_<cell>, and doc/spare_cells.rst
# lists the clusters and the flow that uses them.
# The flip-flop is left free of the resizer's keep mark, since the tree builder stops on a kept flip-flop
# (ODB-0370); its clock pin is tied low, so the tree never reaches it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
source [file join [file dirname [info script]] sites.tcl]
source [file join [file dirname [info script]] cts_measure.tcl]
lassign [free_sites $block] rows_at row_ys occupied
set rows [list $rows_at $row_ys]

set cluster_cells {
  inv 3 INVx2_ASAP7_75t_L
  nand2 3 NAND2x1_ASAP7_75t_L
  nor2 3 NOR2x1_ASAP7_75t_L
  aoi21 1 AOI21x1_ASAP7_75t_L
  oai21 1 OAI21x1_ASAP7_75t_L
  aoi22 1 AOI22x1_ASAP7_75t_L
  oai22 1 OAI22x1_ASAP7_75t_L
  buf 2 BUFx2_ASAP7_75t_L
  sdff 1 SDFHx1_ASAP7_75t_L
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

# cluster centres, in dbu
set centres {}
# the middle band, between the north and south bands of flow/hooks/bands.tcl, on a grid of 6 by 3
set middle_low [expr { [$core yMin] + round(84.48 * $dbu) }]
set middle_high [expr { [$core yMax] - round(84.0 * $dbu) }]
for { set j 0 } { $j < 3 } { incr j } {
  for { set i 0 } { $i < 6 } { incr i } {
    lappend centres [list [format "m%d%d" $j $i] \
      [expr { [$core xMin] + round(([$core dx]) * (2 * $i + 1) / 12.0) }] \
      [expr { $middle_low + round(($middle_high - $middle_low) * (2 * $j + 1) / 6.0) }]]
  }
}
# beside the port registers of each edge: the registers that the data inputs (west) reach and that
# reach the data outputs (east), sorted along the edge and split into six groups, each with a cluster
# at its mean place
foreach {side direction} {w INPUT e OUTPUT} {
  set places {}
  dict for {name flag} [port_registers $direction] {
    lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
    lappend places [list $x $y]
  }
  set places [lsort -integer -index 1 $places]
  set count [llength $places]
  if { $count < 6 } {
    utl::error FLW 351 "spare cells: only $count $direction port registers found"
  }
  for { set k 0 } { $k < 6 } { incr k } {
    set group [lrange $places [expr { $k * $count / 6 }] [expr { ($k + 1) * $count / 6 - 1 }]]
    set x [expr { round([tcl::mathop::+ {*}[lmap place $group { lindex $place 0 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / double([llength $group])) }]
    lappend centres [list "$side$k" $x $y]
  }
}

set total 0
set farthest 0.0
set kept {}
foreach centre $centres {
  lassign $centre cluster x y
  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  place_fixed $tie $x $y [expr { 20 * $dbu }] rows occupied
  set tie_net [odb::dbNet_create $block "spare_${cluster}_tie_net"]
  [$tie findITerm L] connect $tie_net
  foreach {kind number master_name} $cluster_cells {
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 352 "spare cells: no master $master_name"
    }
    for { set n 0 } { $n < $number } { incr n } {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$n"]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $tie_net
        }
      }
      set cost [place_fixed $inst $x $y [expr { 20 * $dbu }] rows occupied]
      set farthest [expr { max($farthest, $cost / double($dbu)) }]
      if { $kind ne "sdff" } {
        lappend kept $inst
      }
      incr total
    }
  }
  lappend kept $tie
  puts [format "spare cells: cluster %s at (%.1f, %.1f) um" $cluster [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
puts [format "spare cells: %d cells in %d clusters, each within %.1f um of its cluster's centre, with %d tie cells" \
  $total [llength $centres] $farthest [llength $centres]]

# the spares join the supplies, and only then are kept from the resizer: global_connect skips a kept cell
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
