# pins as released
# every signal pin takes the layer, shape and place that it has in release 1.0's layout, read from the
# outline and pins written from that layout (scripts/release_start.tcl), which the sign-off's frozen check
# also compares the final layout with; the top has placed and routed against them
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set released [file join [file dirname [info script]] .. release_1.0.def]

set stream [open $released]
set text [read $stream]
close $stream
if { ![regexp {\nPINS (\d+) ;\n(.*)\nEND PINS\n} $text -> count section] } {
  utl::error FLW 320 "pin placement: no PINS section in $released"
}

set entries {}
foreach line [split $section \n] {
  if { [string match {    - *} $line] } {
    lappend entries [string range $line 6 end]
  } else {
    lset entries end "[lindex $entries end] [string trim $line]"
  }
}
if { [llength $entries] != $count } {
  utl::error FLW 324 "pin placement: [llength $entries] pins read of $count in $released"
}

set placed 0
foreach entry $entries {
  if { [string match {*+ SPECIAL*} $entry] } {
    continue
  }
  if { ![regexp {^(\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL \+ PORT \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;$} \
         $entry -> name layer_name x1 y1 x2 y2 x y] } {
    utl::error FLW 321 "pin placement: can't read the entry [string range $entry 0 80] in $released"
  }
  set name [string map {\\ {}} $name]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 322 "pin placement: port $name of release 1.0 is not in the netlist"
  }
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]
  $bpin setPlacementStatus FIRM
  incr placed
}

# every signal port of the netlist has its released place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 323 "pin placement: port [$bterm getName] has no place in release 1.0"
  }
}
puts "pin placement: $placed pins placed as in release 1.0"
