source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(VIEW_CORNER)
load_block $corner $::env(VIEW_SDC) $::env(VIEW_SPEF)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# constraints as the timer holds them, for the top to take the budgets from
write_sdc -no_timestamp -digits 6 $::env(VIEW_BLOCK_SDC)

set out [open $::env(VIEW_BLOCK_SLACKS) w]

# clock arrival at each register that a port budget counts from
set stream [open $::env(VIEW_BLOCK_SDC)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
close $stream
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  puts $out "reference $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# worst setup and hold slack of every path from or to each port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    continue
  }
  set kind [expr { [get_full_name $port] in $clock_ports ? "clock" : "data" }]
  puts $out "port [get_full_name $port] $direction $kind [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
