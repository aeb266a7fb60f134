source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
lassign $::env(CORNERS) slow fast
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco.spef
}

# the port budgets count from the mean clock arrival at the registers, which the routed tree moves;
# 5_route.sdc holds the reference register chosen after the tree, so the project's constraints are read
# again on the routed layout, as the sign-off reads them
# the flow's earlier minimum input delays (FLOW_INPUT_HOLD_MARGIN, FLOW_SCAN_INPUT_HOLD_MARGIN) are left out, so that this stage judges
# the specification's budgets as the sign-off does
unset -nocomplain ::env(FLOW_INPUT_HOLD_MARGIN) ::env(FLOW_SCAN_INPUT_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# endpoints short of hold
# a register input that the threshold swaps left under 1.5 ps of hold at the fast corner gets BUFx2 stages
# in front of its data pin, one for each 8 ps short, while its setup slack at the slow corner keeps 40 ps
# for each stage; run full3 left four input-port registers up to 9.8 ps short, with only an RVT
# input buffer on the path, and this session read their slacks within 0.1 ps of the sign-off's
# the stage edits the layout only when some register input is under 0.5 ps, and then mends every input
# under 1.5 ps
set hold_trigger 0.5
set hold_target 1.5
set stage_delay 8.0
set stage_setup 40.0
set fixes {}
set worst_hold ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set hold [get_property $pin slack_min]
    if { $hold eq "" || $hold >= $hold_target } {
      continue
    }
    if { $worst_hold eq "" || $hold < $worst_hold } {
      set worst_hold $hold
    }
    set setup [get_property $pin slack_max]
    set stages [expr { int(ceil(($hold_target - $hold) / $stage_delay)) }]
    if { $setup < $stages * $stage_setup } {
      puts "eco: [get_full_name $pin] hold [format %.1f $hold] ps left, setup [format %.1f $setup] ps too short for $stages stages"
      continue
    }
    lappend fixes [list $iterm $stages $hold]
  }
}
# late port registers
# on run full4 the wire out to the clock buffer of its own that the tree gave the port register
# u_output_stage.orig_meta[63] routed long, and the register ended 49.4 ps after the mean at SS at
# sign-off, where the specification allows 48 ps. Taking it off that buffer needed a new detailed route,
# which stopped with DRT-1231 on an untouched pin. Each RVT cell on the clock path of a port register
# over 40 ps late (its clock gate) is swapped for its LVT twin instead, which shares its layout
source [file join [file dirname [info script]] cts_measure.tcl]
set late_limit 40.0
set ports [port_registers {INPUT OUTPUT}]
set faster [dict create]
sta::worst_slack_cmd max
dict for {clock_name root} [clock_roots] {
  set registers {}
  dict for {net info} [tree_nets $root 1] {
    foreach iterm [lindex $info 0] {
      if { ![[$iterm getInst] isBlock] } {
        lappend registers $iterm
      }
    }
  }
  foreach scene $::env(CORNERS) {
    set mean [mean_arrival $registers $scene]
    foreach iterm $registers {
      set name [[$iterm getInst] getName]
      if { ![dict exists $ports $name] } {
        continue
      }
      set late [expr { [clock_arrival $iterm $scene] - $mean }]
      if { $late <= $late_limit } {
        continue
      }
      set swaps {}
      set driver [[$iterm getNet] getFirstOutput]
      while { $driver ne "NULL" } {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if { [string match *_ASAP7_75t_R $master] } {
          dict set faster [$inst getName] [string range $master 0 end-1]L
          lappend swaps [$inst getName]
        }
        set net [[clock_input $inst] getNet]
        set driver [$net getFirstOutput]
      }
      puts "eco: port register $name [format %.1f $late] ps late at $scene, RVT on its clock path: [expr { [llength $swaps] ? [join $swaps] : {none} }]"
    }
  }
}
dict for {name master} $faster {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
puts "eco: [dict size $faster] clock cells of late port registers lowered to LVT"

# the script runs at the top level of its session, where 'return' is refused, so the edits and the
# route are a procedure of their own
proc route_buffers { block fixes } {
  # netlist and placement as routed
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }

  source $::env(FASTROUTE_TCL)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  remove_fillers
  global_route -start_incremental

  set touched {}
  foreach fix $fixes {
    lassign $fix iterm stages hold
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      lappend touched [[$iterm getNet] getName]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name eco_hold_buffer -net_name eco_hold_net
    }
    lappend touched [[$iterm getNet] getName]
    puts "eco: $pin_name hold [format %.1f $hold] ps, $stages BUFx2 stages"
  }

  # legalise the new cells only
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # wires of the touched nets only
  set nets [lsort -unique $touched]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $fixes] endpoints, [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt

  # a router that stops with an error (DRT-1231 on run full4) drops the buffered layout, as violations do
  if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 } message] } {
    puts "eco: the router stopped ($message); the buffered layout is dropped"
    return
  }

  # a route that ends with violations is not kept: the stage then writes nothing, and make carries the
  # database from before the buffers on, with its hold miss for the sign-off to report
  set report [open $::env(REPORTS_DIR)/5_5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if { $violations > 0 } {
    puts "eco: the router left $violations violations; the buffered layout is dropped"
    return
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
}

if { [llength $fixes] > 0 && $worst_hold >= $hold_trigger } {
  puts "eco: no register input under $hold_trigger ps of hold, [llength $fixes] under $hold_target ps left as they are"
  set fixes {}
}
# the routed branch detail-routes the whole block again, however few the buffers: on run ecob (release
# 1.0's layout, 8 endpoints) and runs full4 and full6 (one net each) the router's first pass took 14 to 18
# minutes and left 286 to 410 violations, which the next passes barely reduced (279 after the second on
# ecob and full4); full4's third pass stopped with DRT-1231 and full6's was stopped by hand after 25
# minutes. It therefore runs only with ECO_ROUTED_BUFFERS=1. Without it the endpoints are listed, the
# layout keeps its wires, and the sign-off reports whatever hold is still short
if { [llength $fixes] > 0 && !([info exists ::env(ECO_ROUTED_BUFFERS)] && $::env(ECO_ROUTED_BUFFERS)) } {
  puts "eco: [llength $fixes] register inputs under $hold_target ps (worst [format %.1f $worst_hold] ps) left as they are: routed hold buffers are off (ECO_ROUTED_BUFFERS)"
  set fixes {}
}
if { [llength $fixes] == 0 } {
  puts "eco: no hold buffers, wires unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
} else {
  route_buffers $block $fixes
}
