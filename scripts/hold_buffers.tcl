# hold buffers of a database by path class, and by the corner that asked for them
# usage: DB=build/flow/results/asap7/egress_mirror/base/6_final.odb [HOLD_SLACKS="SS.tsv TT.tsv FF.tsv"]
#        openroad -exit scripts/hold_buffers.tcl
# HOLD_SLACKS are the endpoint slacks that scripts/hold_classes.tcl writes, one file a corner, named by
# the corner. The corner that asked for a chain of hold buffers is the one at which the endpoints that
# the chain feeds keep the least hold slack: with every corner repaired to the same margin, the binding
# one. Without HOLD_SLACKS only the classes are given.
read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold { inst } {
  string match hold* [$inst getName]
}

proc is_port { object } {
  expr { [$object getObjectType] == $odb::dbBTermObj }
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  error "hold buffer [$inst getName] has no input"
}

# a chain starts at a hold buffer whose input is not driven by another one, and is a tree of hold
# buffers that ends at the first pins of other cells
proc chain { head } {
  set todo [list $head]
  set buffers 0
  set sinks {}
  while { [llength $todo] > 0 } {
    set todo [lassign $todo current]
    incr buffers
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        if { [is_hold [$load getInst]] } {
          lappend todo [$load getInst]
        } else {
          lappend sinks $load
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        lappend sinks $port
      }
    }
  }
  return [list $buffers $sinks]
}

proc path_class { driver sinks } {
  set scan_only 1
  set macro_sink 0
  set port_sink 0
  foreach sink $sinks {
    # an output port's own buffer stands for its port
    if { [is_port $sink] || [string match port_buffer_* [[$sink getInst] getName]] } {
      set port_sink 1
      set scan_only 0
      continue
    }
    if { [[$sink getMTerm] getName] ne "SI" } {
      set scan_only 0
    }
    if { [[[$sink getInst] getMaster] isBlock] } {
      set macro_sink 1
    }
  }
  if { [is_port $driver] } {
    return [expr { [string match scan_in* [$driver getName]] ? "scan input port" : "input port" }]
  }
  set source [$driver getInst]
  set name [$source getName]
  if { [[$source getMaster] isBlock] } {
    return "macro output"
  }
  if { [string match input* $name] } {
    return "input port"
  }
  if { $scan_only } {
    return "scan shift hop"
  }
  if { $macro_sink } {
    return "macro input"
  }
  if { $port_sink } {
    return "output port"
  }
  if { [string match *_sync* $name] } {
    return "crossing"
  }
  # flat gates carry no module name, so their first sink names the class
  foreach candidate [concat [list $name] [lmap sink $sinks { expr { ![is_port $sink] ? [[$sink getInst] getName] : [continue] } }]] {
    if { [regexp {^(u_[a-z_]+)\.} $candidate -> module] } {
      return $module
    }
  }
  return "other"
}

# endpoint slacks by corner
set corners {}
set slacks [dict create]
if { [info exists ::env(HOLD_SLACKS)] } {
  foreach file $::env(HOLD_SLACKS) {
    set corner [file rootname [file tail $file]]
    lappend corners $corner
    set stream [open $file]
    while { [gets $stream line] >= 0 } {
      lassign [split $line \t] endpoint class slack
      dict set slacks $corner $endpoint $slack
    }
    close $stream
    if { [dict size [dict get $slacks $corner]] == 0 } {
      error "$file holds no endpoint"
    }
  }
}

# the corner at which a chain's sinks keep the least slack; a sink that is no timing endpoint (a buffer
# or gate in front of one) is passed
proc asking_corner { sinks } {
  global corners slacks
  set best ""
  # through buffers and gates, four cells deep at most, to the endpoints behind them
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next {}
    foreach sink $sinks {
      if { [is_port $sink] } {
        lappend next $sink
        continue
      }
      set inst [$sink getInst]
      set output [$inst getFirstOutput]
      if { ![[$inst getMaster] isSequential] && ![$inst isBlock] && $output ne "NULL" && [$output getNet] ne "NULL" } {
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] } {
            lappend next $load
          }
        }
        foreach port [[$output getNet] getBTerms] {
          lappend next $port
        }
      } else {
        lappend next $sink
      }
    }
    set sinks [lsort -unique $next]
  }
  foreach sink $sinks {
    if { [is_port $sink] } {
      set name [$sink getName]
    } else {
      set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      set name [string map {\\ {}} $name]
    }
    foreach corner $corners {
      if { [dict exists $slacks $corner $name] } {
        set slack [dict get $slacks $corner $name]
        if { $best eq "" || $slack < [lindex $best 1] } {
          set best [list $corner $slack]
        }
      }
    }
  }
  return [expr { $best eq "" ? "no endpoint" : [lindex $best 0] }]
}

set counts [dict create]
set by_corner [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  set net [[input_iterm $inst] getNet]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [is_hold [$driver getInst]] } {
    continue
  }
  if { $driver eq "NULL" } {
    set driver [lindex [$net getBTerms] 0]
  }
  lassign [chain $inst] buffers sinks
  set class [path_class $driver $sinks]
  dict incr counts $class $buffers
  if { [llength $corners] > 0 } {
    dict incr by_corner "$class\t[asking_corner $sinks]" $buffers
  }
}

puts "hold buffers by path class"
set counted 0
foreach {class buffers} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-24s %6d" $class $buffers]
  incr counted $buffers
}
puts [format "%-24s %6d" total $total]
if { $counted != $total } {
  error "$counted buffers classed of $total"
}
if { [llength $corners] > 0 } {
  puts "\nby the corner that asked"
  foreach key [lsort [dict keys $by_corner]] {
    lassign [split $key \t] class corner
    puts [format "%-24s %-12s %6d" $class $corner [dict get $by_corner $key]]
  }
}
