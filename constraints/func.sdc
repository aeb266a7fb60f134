# clocks
create_clock -name core_clk -period 960 [get_ports core_clk]
create_clock -name tm_clk -period 909 [get_ports tm_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk tm_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk tm_clk}]

# test pins
if {![info exists ::env(TEST_PINS_FREE)]} {
  # the functional mode holds both test pins low; the flow sets TEST_PINS_FREE and leaves them
  # free, so that it also times and repairs the shift paths into the scan inputs of the flops
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# the edge that the top receives: every output port switches within 320 ps at the 10 fF load, the
# limit of the kit's signal pins, so that the sign-off's electrical check judges the ports too
set_max_transition 320 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_boundary [at_mean_arrival core_clk]
set tm_boundary [at_mean_arrival tm_clk]

# input hold budget
# the specification's minimum input delay is 0. The flow repairs hold on estimated parasitics, and on run
# full3 the input-port paths (a port and its buffers into a register) read up to 14.8 ps worse at FF after
# extraction than the repair had left them, while their setup keeps over 400 ps; the flow therefore sets
# FLOW_INPUT_HOLD_MARGIN and repairs them against an earlier minimum delay. Sign-off and the views read 0.
set input_min_delay 0
if {[info exists ::env(FLOW_INPUT_HOLD_MARGIN)]} {
  set input_min_delay [expr {-$::env(FLOW_INPUT_HOLD_MARGIN)}]
}
# the scan inputs have a margin of their own (FLOW_SCAN_INPUT_HOLD_MARGIN): on run full6 scan_in[1] signed
# off at -0.1 ps at FF after a 5 ps margin; sign-off and the views read 0 here too
set scan_input_min_delay 0
if {[info exists ::env(FLOW_SCAN_INPUT_HOLD_MARGIN)]} {
  set scan_input_min_delay [expr {-$::env(FLOW_SCAN_INPUT_HOLD_MARGIN)}]
}

# header vector from match-action, west
set_input_delay {*}$core_boundary -max 384 [get_ports in_*]
set_input_delay {*}$core_boundary -min $input_min_delay [get_ports in_*]

# original vector to the deparser, east
set_output_delay {*}$core_boundary -max 430 [get_ports orig_*]
set_output_delay {*}$core_boundary -min 0 [get_ports orig_*]

# copy header to the mirror buffer, east
set_output_delay {*}$core_boundary -max 480 [get_ports copy_*]
set_output_delay {*}$core_boundary -min 0 [get_ports copy_*]

# descriptor pairs to the traffic manager on tm_clk, east
set descriptor_outputs [get_ports {desc_valid desc_orig[*] desc_copy[*] desc_copy_valid}]
set_output_delay {*}$tm_boundary -max 500 $descriptor_outputs
set_output_delay {*}$tm_boundary -min 0 $descriptor_outputs
set_input_delay {*}$tm_boundary -max 500 [get_ports desc_ready]
set_input_delay {*}$tm_boundary -min $input_min_delay [get_ports desc_ready]

# scan, south
# chains 0 to 6 run on core_clk and chain 7 on tm_clk, each with half a period on either side of its ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_boundary -max 480 $core_scan_in
set_input_delay {*}$core_boundary -min $scan_input_min_delay $core_scan_in
set_output_delay {*}$core_boundary -max 480 $core_scan_out
set_output_delay {*}$core_boundary -min 0 $core_scan_out
set_input_delay {*}$tm_boundary -max 454 [get_ports {scan_in[7]}]
set_input_delay {*}$tm_boundary -min $scan_input_min_delay [get_ports {scan_in[7]}]
set_output_delay {*}$tm_boundary -max 454 [get_ports {scan_out[7]}]
set_output_delay {*}$tm_boundary -min 0 [get_ports {scan_out[7]}]
if {[info exists ::env(TEST_PINS_FREE)]} {
  # the test pins change only between test phases, so in the flow they get the whole cycle
  # and their fan-out is built for slew rather than speed
  set_input_delay {*}$core_boundary 0 [get_ports {scan_en scan_mode}]
  # the test pins are timed from core_clk in the flow only; into tm_clk clock gates and flops
  # they get one tm_clk period, with the latencies of both clocks, because the clocks are asynchronous
  set_max_delay 909 -from [get_ports {scan_en scan_mode}] -to [get_clocks tm_clk]
  # hold of the test pins into tm_clk, see above
  set_false_path -hold -from [get_ports {scan_en scan_mode}] -to [get_clocks tm_clk]
}

# synchronizer first stages
# a pattern that matched nothing would drop its crossing from the exceptions, or leave one with an
# empty -to list that bounds every path of its clock, so such a pattern stops the read
proc synchronizer_stages {patterns} {
  set cells {}
  foreach pattern $patterns {
    set matched [get_cells -quiet $pattern]
    if {[llength $matched] == 0} {
      error "no synchronizer stage matches $pattern"
    }
    lappend cells {*}$matched
  }
  return $cells
}

# resets
# each reset port is asynchronous and enters only the first stage of its own synchronizer:
# its delay is bounded by one period of that clock and it has no hold check
set core_reset_synchronizer [synchronizer_stages u_core_reset_sync.u_sync.stage1*]
set_input_delay {*}$core_boundary 0 [get_ports core_rst_n]
set_max_delay 960 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_synchronizer
# hold of core_rst_n, see above
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_synchronizer
# tm_rst_n, as core_rst_n
set tm_reset_synchronizer [synchronizer_stages u_tm_reset_sync.u_sync.stage1*]
set_input_delay {*}$tm_boundary 0 [get_ports tm_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports tm_rst_n] -to $tm_reset_synchronizer
# hold of tm_rst_n, see above
set_false_path -hold -from [get_ports tm_rst_n] -to $tm_reset_synchronizer

# descriptor queue crossings
# the Gray write pointer and the flush acknowledge reach tm_clk only through two-stage
# synchronizers: one tm_clk period bounds the skew between pointer bits, and there is no hold check
set tm_synchronizers [synchronizer_stages {u_descriptor_queue.u_read_side.u_wr_sync.stage1* u_descriptor_queue.u_read_side.u_ack_sync.stage1*}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $tm_synchronizers
# hold into the tm_clk synchronizers, see above
set_false_path -hold -from [get_clocks core_clk] -to $tm_synchronizers
# the Gray read pointer and the flush request reach core_clk the same way, bounded by one core_clk period
set core_synchronizers [synchronizer_stages {u_descriptor_queue.u_write_side.u_rd_sync.stage1* u_descriptor_queue.u_write_side.u_request_sync.stage1*}]
set_max_delay 960 -ignore_clock_latency -from [get_clocks tm_clk] -to $core_synchronizers
# hold into the core_clk synchronizers, see above
set_false_path -hold -from [get_clocks tm_clk] -to $core_synchronizers
