# hold buffers of a database by path class
# usage: DB=build/flow/results/asap7/egress_mirror/base/6_final.odb openroad -exit scripts/hold_buffers.tcl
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
    if { [is_port $sink] } {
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

set counts [dict create]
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
  dict incr counts [path_class $driver $sinks] $buffers
}

set counted 0
foreach {class buffers} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-24s %6d" $class $buffers]
  incr counted $buffers
}
puts [format "%-24s %6d" total $total]
if { $counted != $total } {
  error "$counted buffers classed of $total"
}
