# trial of the metal-only flow of the spare cells (the spare-cell document, 'Metal-only fix') on a copy of
# the routed block: two spare inverters of one cluster are put in series into one net, which keeps the
# function, and only wires and vias change. The steps follow the sign-off's closing notes ('ECOs'): fillers
# out, incremental global route, the edit, the touched nets' wires destroyed, detailed route; the fillers
# come back in scripts/metal_eco_fillers.tcl.
# Run through ORFS's 'run' target (make metal-eco-trial) with
#   TRIAL_ODB      the routed database read (the release's 6_final.odb)
#   TRIAL_SDC      its SDC, copied beside the result
#   TRIAL_DIR      results folder of a flow variant of its own: metal_eco_routed.odb is written there
#   TRIAL_NET      the net to cut: one driver, one load
#   TRIAL_SPARES   two spare INVx2 instances of one cluster
#   TRIAL_EXTRA_NETS  nets whose wires are destroyed too, from the start: nets on whose pins an earlier
#                  try of the same edit stopped with DRT-1231 (empty for none)
# It writes the router's report to TRIAL_DIR/metal_eco_drc.rpt and prints its violation count, and fails
# when the edit can't be made, when the router stops with an error it can't be led past, or when it
# leaves violations.
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
file mkdir $::env(TRIAL_DIR)

# the fillers' and decaps' M1 shapes were placed after the block was routed; the router would read them
# against the wires, so they leave for the route and come back after it at the same places
remove_fillers
puts "metal eco: [llength [$block getInsts]] cells without the fillers"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set net [$block findNet $::env(TRIAL_NET)]
if { $net eq "NULL" } {
  error "metal eco: no net $::env(TRIAL_NET)"
}
set loads {}
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
if { [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } {
  error "metal eco: $::env(TRIAL_NET) must have one load and no port"
}
lassign $::env(TRIAL_SPARES) first second
set inverters {}
foreach name [list $first $second] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![string match spare_* $name] || [[$inst getMaster] getName] ne "INVx2_ASAP7_75t_L" } {
    error "metal eco: $name is not a spare INVx2"
  }
  lappend inverters $inst
}
lassign $inverters inv_a inv_b

# the spares are kept from the resizer by dont_touch (flow/hooks/spare_cells.tcl), which also bars these
# edits, so the two used here are released for them and marked again after
foreach inst $inverters {
  $inst setDoNotTouch 0
}

# the spares' inputs leave their cluster's tie net
set touched [list [$net getName]]
foreach inst $inverters {
  set a [$inst findITerm A]
  set tie [$a getNet]
  if { $tie eq "NULL" || ![string match spare_*_tie_net [$tie getName]] } {
    error "metal eco: [$inst getName]/A is not on a spare tie net"
  }
  lappend touched [$tie getName]
  $a disconnect
}

# net -> inv_a -> middle -> inv_b -> out -> the load
set load [lindex $loads 0]
set middle [odb::dbNet_create $block "metal_eco_middle"]
set out [odb::dbNet_create $block "metal_eco_out"]
[$inv_a findITerm A] connect $net
[$inv_a findITerm Y] connect $middle
[$inv_b findITerm A] connect $middle
$load disconnect
$load connect $out
[$inv_b findITerm Y] connect $out
lappend touched [$middle getName] [$out getName]
foreach inst $inverters {
  $inst setDoNotTouch 1
}
puts "metal eco: [$net getName] through [$inv_a getName] and [$inv_b getName] into [[$load getInst] getName]/[[$load getMTerm] getName]"

# wires of the touched nets only
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
# nets on which an earlier try of this edit stopped with DRT-1231 (see below)
proc pin_net { block pin } {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr { $slash - 1 }]]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if { $inst eq "NULL" } {
    error "metal eco: $pin names no instance here"
  }
  set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "metal eco: $pin names no connected pin here"
  }
  return [$iterm getNet]
}
foreach name [expr { [info exists ::env(TRIAL_EXTRA_NETS)] ? $::env(TRIAL_EXTRA_NETS) : {} }] {
  set extra_net [$block findNet $name]
  if { $extra_net eq "NULL" } {
    error "metal eco: no net $name"
  }
  puts "metal eco: wires of $name destroyed as well"
  set wire [$extra_net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [llength [lsort -unique $touched]] nets to route again: [lsort -unique $touched]"
global_route -end_incremental

# the router can stop with DRT-1231 (a pin without an access point) on a net that the edit did not touch;
# as the closing notes say, that net's wires are destroyed too and the route is started again. The error
# carries only its code, so the pin is read from this run's log. A report of the router's violations is
# written after every pass (metal_eco_drc.rpt-<pass>.rpt), so that a route that does not converge can be read
set started [clock seconds]
set attempts 0
set run_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
while { 1 } {
  incr attempts
  if { ![catch { detailed_route -output_drc $::env(TRIAL_DIR)/metal_eco_drc.rpt -drc_report_iter_step 1 \
                   -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 } message] } {
    break
  }
  set pin ""
  if { [file exists $run_log] } {
    set log [open $run_log]
    foreach line [split [read $log] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $log
  }
  if { $attempts >= 3 || $pin eq "" } {
    error "metal eco: the router stopped: $message"
  }
  set pin_net [pin_net $block $pin]
  puts "metal eco: DRT-1231 on $pin; wires of [$pin_net getName] destroyed, route started again"
  global_route -start_incremental
  set wire [$pin_net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  global_route -end_incremental
}
set report [open $::env(TRIAL_DIR)/metal_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "metal eco: detailed route [expr { [clock seconds] - $started }] s in $attempts attempts, $violations violations"

# the routed edit, without fillers; scripts/metal_eco_fillers.tcl puts the released fillers back
write_db $::env(TRIAL_DIR)/metal_eco_routed.odb
if { $violations > 0 } {
  error "metal eco: the router left $violations violations"
}
