# Output port buffers at their pins
#
# Every data output gets its buffer before any logic is placed: in the nearest free sites of the rows
# beside its pin, fixed there through global placement and then left to legalization
# (flow/hooks/post_global_place.tcl). The port then sees only the few microns of wire from its buffer,
# whatever the distance to the register that feeds it, and the long wire, if any, lies inside the block,
# where repair holds it to the cells' slew limits; on release 1.0, where the placer put the port buffers
# near their logic, seven output ports carried 189 to 267 um of wire and switched in up to 496 ps at SS.
# A port tied to a constant (copy_start[1:0]) never switches and gets none. The scan outputs are tied low
# until the chains are stitched, and are buffered like the other outputs: flow/hooks/scan_stitch.tcl joins
# the last flop of each chain to the buffer's input.
# Inputs keep the flow's own port buffers (BUFFER_PORTS_ARGS in flow/config.mk), which global placement
# puts near their registers: the wire from the pin then lies on the port's side and delays the input's
# data for its hold. A run with the input buffers at their pins too (run v2) spent 1,900 hold buffers on
# the 646 data inputs, since the data then reached the register 13 ps after the port at FF, against the
# 34 ps that the register's clock, the derates, the uncertainty and the hold time ask for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

source [file join [file dirname [info script]] sites.tcl]
lassign [free_sites $block] rows_at row_ys occupied
set rows [list $rows_at $row_ys]

set count 0
set farthest 0.0
foreach bterm [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getBTerms]] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" } {
    continue
  }
  set direction [$bterm getIoType]
  if { $direction ne "OUTPUT" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
       && ![string match scan_out* $name] } {
    continue
  }
  set master $output_master

  # the port moves to a net of its own, and the buffer joins the two; the driver's net keeps the port's
  # name until flow/hooks/eco_port_names.tcl gives it to the port's net after routing. Made the other way
  # round (the port keeping its net, run full8), the nets came in another order, and the placement, the
  # tree and the hold repair that followed from it differed: 6,489 hold buffers at global route against
  # 4,348 and 4,326 on runs full6 and v6r, 19 router violations left, and 73 pins over the slew limit at SS
  incr count
  set port_net [odb::dbNet_create $block "port_net_$name"]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set cost [place_fixed $buffer $x $y [expr { 20 * $dbu }] rows occupied]
  set farthest [expr { max($farthest, $cost / double($dbu)) }]
}
puts [format "port buffers: %d output ports buffered at their pins, each buffer within %.2f um of its pin" \
  $count $farthest]

# the buffers join the supplies. They are not kept from the resizer: with the keep mark, repair in
# timing-driven global placement stopped on the first register's net that it would buffer on the way to
# its port (RSZ-3006); the flow's removal of synthesis buffers leaves buffers at ports in place
global_connect
