# worst hold slack of each path class at one corner, on a routed layout with its extracted parasitics
# usage: VIEW_ODB=<6_final.odb> VIEW_CORNER=<SS|TT|FF> VIEW_SDC=constraints/func.sdc VIEW_SPEF=<CORNER.spef>
#        LIBRARY_DIR=build/lib [HOLD_SLACKS=<out.tsv>] openroad -exit scripts/hold_classes.tcl
# Classes, by the worst hold path of each endpoint: input port, scan input port and output port (port
# paths, held to the specification's minimum delay of 0); register to register, delay line (both ends in
# u_vector_delay), scan hop (into a scan input SI), register to clock gate, register to macro and macro to
# register (paths inside the block). HOLD_SLACKS, if set, gets each endpoint's class and slack.
source [file join [file dirname [info script]] views libraries.tcl]
load_block $::env(VIEW_CORNER) $::env(VIEW_SDC) $::env(VIEW_SPEF)

proc pin_kind { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if { [$master isBlock] } {
    return macro
  }
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  if { [lindex [split [get_full_name $pin] /] end] eq "SI" } {
    return scan
  }
  return register
}

proc path_class { start end } {
  set from [pin_kind $start]
  set to [pin_kind $end]
  if { $from eq "port" } {
    return [expr { [string match scan_in* [get_full_name $start]] ? "scan input port" : "input port" }]
  }
  if { $to eq "port" } {
    return "output port"
  }
  if { $from eq "macro" } {
    return "macro to register"
  }
  if { $to eq "macro" } {
    return "register to macro"
  }
  if { $to eq "scan" } {
    return "scan hop"
  }
  if { $to eq "gate" } {
    return "register to clock gate"
  }
  if { [string match u_vector_delay.* [get_full_name $start]] && [string match u_vector_delay.* [get_full_name $end]] } {
    return "delay line"
  }
  return "register to register"
}

set worst [dict create]
set counts [dict create]
set short [dict create]
set out ""
if { [info exists ::env(HOLD_SLACKS)] } {
  set out [open $::env(HOLD_SLACKS) w]
}
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if { [llength $ends] == 0 } {
  error "no hold path found"
}
foreach end $ends {
  set slack [sta::get_property $end slack]
  set start [sta::get_property $end startpoint]
  set finish [sta::get_property $end endpoint]
  set class [path_class $start $finish]
  dict incr counts $class
  if { $slack < 6.0 } {
    dict incr short $class
  }
  if { ![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0] } {
    dict set worst $class [list $slack [get_full_name $start] [get_full_name $finish]]
  }
  if { $out ne "" } {
    puts $out [join [list [get_full_name $finish] $class [format %.2f $slack]] \t]
  }
}
if { $out ne "" } {
  close $out
}

puts [format "hold by path class at %s, ps (endpoints; of them under +6 ps)" $::env(VIEW_CORNER)]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start finish
  set under [expr { [dict exists $short $class] ? [dict get $short $class] : 0 }]
  puts [format "%-24s %8.1f %6d %6d  %s -> %s" $class $slack [dict get $counts $class] $under $start $finish]
}
