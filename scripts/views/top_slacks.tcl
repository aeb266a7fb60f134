read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIBERTY)
if { $::env(VIEW_EARLY_LIBERTY) ne $::env(VIEW_LIBERTY) } {
  read_liberty -min $::env(VIEW_EARLY_LIBERTY)
}
set_cmd_units -time ps -capacitance fF

# pins of the abstract, which must be the model's ports
set master [[ord::get_db] findMaster egress_mirror]
if { $master eq "NULL" } {
  error "[file tail $::env(VIEW_LEF)] has no egress_mirror"
}
set pins {}
foreach mterm [$master getMTerms] {
  set use [$mterm getSigType]
  dict set pins [$mterm getName] [string tolower [expr { $use eq "SIGNAL" ? [$mterm getIoType] : $use }]]
}
set model [sta::find_liberty_cell egress_mirror]
if { $model eq "NULL" } {
  error "[file tail $::env(VIEW_LIBERTY)] has no cell egress_mirror"
}
set ports {}
set iterator [$model liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  if { [$port is_bus] } {
    set members [$port member_iterator]
    while { [$members has_next] } {
      set member [$members next]
      dict set ports [$member bus_name] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set ports [$port bus_name] [sta::liberty_port_direction $port]
  }
}
$iterator finish
foreach name [lsort -unique [concat [dict keys $pins] [dict keys $ports]]] {
  if { ![dict exists $pins $name] || ![dict exists $ports $name]
       || [dict get $pins $name] ne [dict get $ports $name] } {
    error "pin $name differs between the abstract and the model"
  }
}
puts "[dict size $pins] pins agree between the abstract and the model"
dict unset pins VDD
dict unset pins VSS

# bare top
# one instance of the block, each pin on a port of the same name
set buses {}
dict for {name direction} $pins {
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set netlist [open $::env(VIEW_TOP_NETLIST) w]
puts $netlist "module top ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr { [llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : "" }]
  puts $netlist "  [dict get $directions $bus] $range$bus;"
}
puts $netlist "  egress_mirror u_block ([join [lmap bus [dict keys $buses] { string cat . $bus ( $bus ) }] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $::env(VIEW_TOP_NETLIST)
link_design top

# the block's constraints at the top
# the budgets count from the clock arrival at a register inside the block, which the top reaches
# as a virtual clock of the same waveform with that arrival added (early for -min, late for -max);
# exceptions and derates that name objects inside the block are already in the model, and so is
# the data inputs' driver
set stream [open $::env(VIEW_BLOCK_SLACKS)]
while { [gets $stream line] >= 0 } {
  if { [lindex $line 0] eq "reference" } {
    dict set arrival [lindex $line 1] min [lindex $line 2]
    dict set arrival [lindex $line 1] max [lindex $line 3]
  }
}
close $stream

namespace eval block_sdc {
  variable inside 0

  proc objects { kind names } {
    return [list $kind $names]
  }
  proc named { object } {
    lassign $object kind names
    return [get_$kind $names]
  }
  proc is_inside { object } {
    return [expr { [lindex $object 0] in {cells pins lib_cells} }]
  }

  proc create_clock { args } {
    sta::parse_key_args create_clock args keys {-name -period} flags {}
    ::create_clock -name $keys(-name) -period $keys(-period) [named [lindex $args 0]]
    ::create_clock -name $keys(-name)_boundary -period $keys(-period)
  }
  proc set_clock_uncertainty { side value clock } {
    ::set_clock_uncertainty $side $value [get_clocks [list $clock ${clock}_boundary]]
  }
  proc set_propagated_clock { clocks } {
    ::set_propagated_clock [named $clocks]
  }
  proc set_case_analysis { value ports } {
    ::set_case_analysis $value [named $ports]
  }
  proc set_load { args } {
    ::set_load {*}[lrange $args 0 end-1] [named [lindex $args end]]
  }
  proc set_timing_derate { args } {
    variable inside
    if { [is_inside [lindex $args end]] } {
      incr inside
    } else {
      ::set_timing_derate {*}$args
    }
  }
  proc set_driving_cell { args } {
  }
  # the transition limit on the output ports (from release 1.1) is a design rule, not a budget: it is
  # set on the top's ports as it stands and changes no slack
  proc set_max_transition { value objects } {
    ::set_max_transition $value [named $objects]
  }
  proc is_object { word } {
    return [expr { [llength $word] == 2 && [lindex $word 0] in {ports clocks pins cells lib_cells} }]
  }
  proc exception { args } {
    variable inside
    foreach word $args {
      foreach object [expr { [is_object $word] ? [list $word] : $word }] {
        if { [is_object $object] && [is_inside $object] } {
          incr inside
          return
        }
      }
    }
    error "exception with no object inside the block: $args"
  }
  proc set_max_delay { args } {
    exception {*}$args
  }
  proc set_false_path { args } {
    exception {*}$args
  }
  proc port_delay { command sign args } {
    sta::parse_key_args $command args keys {-clock -reference_pin} flags {-min -max -add_delay}
    lassign $args value ports
    set clock [lindex $keys(-clock) 1]
    set sides [expr { [info exists flags(-min)] ? "min" : [info exists flags(-max)] ? "max" : "min max" }]
    foreach side $sides {
      if { [info exists keys(-reference_pin)] } {
        set reference [lindex $keys(-reference_pin) 1]
        set delay [expr { $value + $sign * [dict get $::arrival $reference $side] }]
        ::$command -clock ${clock}_boundary -$side -add_delay $delay [named $ports]
      } else {
        ::$command -clock $clock -$side -add_delay $value [named $ports]
      }
    }
  }
  proc set_input_delay { args } {
    port_delay set_input_delay 1 {*}$args
  }
  proc set_output_delay { args } {
    port_delay set_output_delay -1 {*}$args
  }
}

set reader [interp create -safe]
foreach kind {ports clocks pins cells lib_cells} {
  $reader alias get_$kind block_sdc::objects $kind
}
$reader eval { proc current_design { args } {} }
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load
                 set_timing_derate set_driving_cell set_max_transition set_max_delay set_false_path set_input_delay
                 set_output_delay} {
  $reader alias $command block_sdc::$command
}
$reader invokehidden source $::env(VIEW_BLOCK_SDC)
interp delete $reader
puts "block constraints read, $block_sdc::inside left to the model"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set out [open $::env(VIEW_TOP_SLACKS) w]
foreach port [get_ports *] {
  puts $out "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
