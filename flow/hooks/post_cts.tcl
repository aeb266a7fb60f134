source [file join [file dirname [info script]] cts_tree.tcl]

# port budgets follow the built tree, so the SDC is read again against it
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# distant registers
# a register far from its leaf buffer gets a slow clock edge once routed (75 ps at TT on run full1, 67 um
# from its buffer), so registers over 30 um from their driver move onto a buffer of their own. The distant
# registers of one leaf can lie apart (on run full2 one sat 71 um from its group's new buffer), so each
# leaf's are first grouped around seeds, none more than 15 um from its seed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc clock_pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc distant_clock_pins { block reach } {
  set distant [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL" } {
      continue
    }
    lassign [clock_pin_xy [[$clock getNet] getFirstOutput]] driver_x driver_y
    lassign [clock_pin_xy $clock] x y
    if { abs($driver_x - $x) + abs($driver_y - $y) > $reach } {
      dict lappend distant [[$clock getNet] getName] $clock
    }
  }
  return $distant
}

set moved 0
set buffers 0
set beside 0
set fed_nets {}
dict for {net_name iterms} [distant_clock_pins $block [expr { 30 * $dbu }]] {
  while { [llength $iterms] > 0 } {
    lassign [clock_pin_xy [lindex $iterms 0]] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $iterms {
      lassign [clock_pin_xy $iterm] x y
      if { abs($seed_x - $x) + abs($seed_y - $y) <= 15 * $dbu } {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set iterms $rest

    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [clock_pin_xy $iterm] pin_x pin_y
      set x [expr { $x + $pin_x / double($dbu) / [llength $group] }]
      set y [expr { $y + $pin_y / double($dbu) / [llength $group] }]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [lmap iterm $group { sta_pin $iterm }] \
      -location [list $x $y] -buffer_name clock_leaf_buffer -net_name clock_leaf_net
    incr moved [llength $group]
    incr buffers

    # the new buffer hangs beside its leaf's buffer, on the net that feeds that buffer, rather than below it,
    # so that its registers keep the leaf's depth in the balanced tree: on release 1.0, where it hung below,
    # u_output_stage.orig_meta[63] was clocked one buffer late, 42.6 ps after the mean of the port
    # registers at SS. Under a clock gate the buffer stays below the gate.
    set leaf_driver [[[$block findNet $net_name] getFirstOutput] getInst]
    if { ![string match ICG* [[$leaf_driver getMaster] getName]] } {
      set new_buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
      [$new_buffer findITerm A] connect [[clock_input $leaf_driver] getNet]
      set feed_net [[clock_input $leaf_driver] getNet]
      lappend fed_nets [$feed_net getName]
      incr beside
    } else {
      lappend fed_nets $net_name
    }
  }
}
puts "clock tree: $beside distant-register buffers beside their leaf's buffer"
estimate_parasitics -placement
puts "clock tree: $moved distant registers on $buffers new leaf buffers"

# a delay or split buffer that now drives a wire out to a new leaf buffer gave 64 ps at the slow corner on
# run full2, so it is raised to a BUFx4f
set raised 0
foreach net_name [lsort -unique $fed_nets] {
  set driver [[$block findNet $net_name] getFirstOutput]
  if { $driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::env(CLOCK_DELAY_BUFFER) } {
    replace_cell [get_cells [[$driver getInst] getName]] [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
    incr raised
  }
}
puts "clock tree: $raised delay buffers raised to BUFx4f"

# chain ends
# scan_out ports that the stitch gave to a register after the ports were buffered get their buffer here
set buffered 0
foreach port [$block getBTerms] {
  set driver [expr { [$port getNet] eq "NULL" ? "NULL" : [[$port getNet] getFirstOutput] }]
  if { [$port getIoType] ne "OUTPUT" || $driver eq "NULL"
       || [string match {BUF*} [[[$driver getInst] getMaster] getName]]
       || [string match {TIE*} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set box [$port getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [sta_pin $driver]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "clock tree: $buffered output ports buffered after the scan stitch"
estimate_parasitics -placement

# tree as built
sta::redirect_file_begin $::env(REPORTS_DIR)/4_clock_tree.rpt
report_register_latency $::env(CORNERS)
sta::redirect_file_end

repair_timing_helper
detailed_placement
check_placement -verbose
puts "clock tree: [dict size [distant_clock_pins $block [expr { 30 * $dbu }]]] leaf nets keep a register over 30 um from their driver"

# cells added by repair join the supplies
global_connect

# timing after repair
sta::redirect_file_begin $::env(REPORTS_DIR)/4_clock_tree_timing.rpt
foreach scene $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 1
  }
}
report_tns -digits 1
sta::redirect_file_end
