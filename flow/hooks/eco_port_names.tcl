# Output port nets named as their ports
# flow/hooks/port_buffers.tcl moves each buffered output port to a net of its own and leaves the port's
# name on the net of the driver, which is how the placement of runs full6 and v6r was made (the order in
# which the nets are made steers the placer and the tree: run full8, which made them the other way round,
# took 6,489 hold buffers at global route against 4,348 and 4,326). A netlist written so would drive each output
# from both the driver and its buffer (run full6's sign-off: 1,545 loops and fighting drivers), so before
# the layout is written, each output port's net takes the port's name, the driver's net, if it had that
# name, becomes port_driver_net_<n>, and the port's buffer port_buffer_<n>, numbered in the ports' order.
# Only names change: no wire, pin or cell moves.
proc name_port_nets { block } {
  set renamed 0
  set ports [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getBTerms]]
  foreach bterm $ports {
    set name [$bterm getName]
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getName] eq $name } {
      continue
    }
    incr renamed
    set holder [$block findNet $name]
    if { $holder ne "NULL" } {
      if { [llength [$holder getBTerms]] > 0 } {
        utl::error FLW 343 "port nets: the net named $name carries a port of its own"
      }
      if { [$block findNet "port_driver_net_$renamed"] ne "NULL" } {
        utl::error FLW 344 "port nets: port_driver_net_$renamed exists already"
      }
      $holder rename "port_driver_net_$renamed"
    }
    $net rename $name
    # the buffer's name came from its port's, brackets included, which the written parasitics escape and
    # the netlist does not (run v6r: 3,102 nets without parasitics in the sign-off, power and IR not run)
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match {port_buffer_*\[*} [[$driver getInst] getName]] } {
      if { [$block findInst "port_buffer_$renamed"] ne "NULL" } {
        utl::error FLW 346 "port nets: port_buffer_$renamed exists already"
      }
      [$driver getInst] rename "port_buffer_$renamed"
    }
  }
  # every output port now sits on the net of its name, and no port buffer's name holds a bracket
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getName] ne [$bterm getName] } {
      utl::error FLW 345 "port nets: [$bterm getName] is on net [[$bterm getNet] getName]"
    }
  }
  foreach inst [$block getInsts] {
    if { [string match {port_buffer_*\[*} [$inst getName]] } {
      utl::error FLW 347 "port nets: [$inst getName] keeps a bracket in its name"
    }
  }
  puts "port nets: $renamed output port nets renamed to their ports, with their buffers and drivers' nets"
}
