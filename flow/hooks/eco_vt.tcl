source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc

# output port nets named as their ports (flow/hooks/eco_port_names.tcl); the database written below, and so
# every later stage and view, carries these names
source [file join [file dirname [info script]] eco_port_names.tcl]
name_port_nets [ord::get_db_block]
set_propagated_clock [all_clocks]
lassign $::env(CORNERS) slow fast

# extracted parasitics, from flow/hooks/eco_extract.tcl
# the rules give one corner, so both scenes read the same file
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco.spef
}

# timing as routed
# slacks read in this session after the swaps are stale (-1197.7 ps after a clean result on run full1),
# so the result is judged by the final report, which reads the database afresh
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# the LVT and RVT twins of a cell share its layout, so swapping them needs no new routing
proc twin { cell from to } {
  set name [get_property $cell ref_name]
  if { ![string match "*_ASAP7_75t_$from" $name] } {
    return ""
  }
  foreach other [get_lib_cells -quiet */[string range $name 0 end-1]$to] {
    if { [string match *_SS* [get_full_name $other]] } {
      return $other
    }
  }
  return ""
}

proc path_cells { path_end } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" } {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

proc pin_slack { cell delay } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_$delay]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# passes of swaps on the paths short of a target; on each path the first cell met that has the twin
# and keeps the guard slack on the other check is swapped
proc swap_twins { delay scene target from to guard_delay guard latest_first } {
  set total 0
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set chosen [dict create]
    set paths [lmap path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 5000 \
                                -endpoint_path_count 1 -slack_max $target] { path_cells $path_end }]
    foreach cells $paths {
      if { $latest_first } {
        set cells [lreverse $cells]
      }
      foreach cell $cells {
        set other [twin $cell $from $to]
        if { $other ne "" && [pin_slack $cell $guard_delay] > $guard } {
          dict set chosen [get_full_name $cell] [list $cell $other]
          break
        }
      }
    }

    # a path is read whole before any slack query or edit, which would leave it stale
    dict for {name swap} $chosen {
      replace_cell {*}$swap
    }
    puts "eco: $delay pass $pass, [dict size $chosen] cells from $from to $to"
    incr total [dict size $chosen]
    if { [dict size $chosen] == 0 } {
      break
    }
  }
  return $total
}

# hold
# a path short of the hold target at the fast corner gets its LVT cells raised to RVT, latest first, as long
# as each keeps 40 ps of setup slack at the slow corner. The target is 8 ps: every hold path inside the
# block keeps at least 6 ps at sign-off, for the few picoseconds that flat timing at a top reads worse than
# the block alone, and this session's extraction has stood within 2 ps of the sign-off's at FF
set hold_target [expr { [info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 8 }]
puts "eco: [swap_twins min $fast $hold_target L R max 40 1] cells raised to RVT for hold"

# setup
# a path short of 10 ps of setup at the slow corner gets its RVT cells lowered to LVT while each keeps
# 10 ps of hold slack at the fast corner. The hold swaps above judge each cell alone, and several raised
# on one path add up: on run v6r, with a target of 2 ps here, the session state's path into s3_ones kept
# ten RVT cells and signed off at +2.7 ps at SS, under release 1.0's +7.8 ps
puts "eco: [swap_twins max $slow 10 R L min 10 0] cells lowered to LVT for setup"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
