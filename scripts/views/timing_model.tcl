source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)/egress_mirror_$corner
set scripts [file dirname [info script]]

# the timer writes an unconditional arc beside the conditional ones of some cells, which its
# reader cannot place (STA-0191); an arc left without a delay would keep its underated one, so
# every arc must be annotated
proc annotate { sdf } {
  suppress_message STA 191
  read_sdf $sdf
  sta::redirect_string_begin
  report_annotated_delay
  set report [sta::redirect_string_end]
  if { ![regexp {\n-+\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $report -> total annotated missing] || $missing != 0 } {
    error "[file tail $sdf] leaves arcs without a delay:\n$report"
  }
  puts "[file tail $sdf]: $annotated of $total arcs annotated"
}

load_block $corner $::env(VIEW_SDC) $::env(VIEW_SPEF)

# the reset inputs are asynchronous and bounded only inside the block, by set_max_delay
# -ignore_clock_latency to their synchronizers; the model writer would turn that bound into a
# setup check against the clock pin that counts the clock tree as margin, so they get no arc
set_false_path -from [get_ports {core_rst_n tm_rst_n}]

# output loads
# the writer sets the port loads aside and tabulates each output over its own load alone, which
# leaves a long port wire, and a net shared with other outputs, without their load; the SDC's
# loads therefore go into the parasitics at the port nodes, and merge_model.py takes them off
# the pins again
write_sdc -no_timestamp -digits 6 $work.sdc
puts [exec $::env(PYTHON_EXE) $scripts/port_loads.py $work.sdc $::env(VIEW_SPEF) ${work}_loaded.spef]
set_load 0 [all_outputs]
read_spef ${work}_loaded.spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# late delay arcs
# the writer sets the derates aside, so the arcs are underated like those of a cell library
write_timing_model -library_name egress_mirror_$corner -cell_name egress_mirror ${work}_late_delay.lib

# early delay arcs
# the writer tabulates the latest arrival at each output, so the early view is written with the
# early delay of every cell and net annotated as its late delay too
write_sdf -no_timestamp -no_version -digits 4 ${work}_underated.sdf
puts [exec $::env(PYTHON_EXE) $scripts/sdf_delays.py early $work.sdc ${work}_underated.sdf ${work}_early.sdf]
annotate ${work}_early.sdf
write_timing_model -library_name egress_mirror_$corner -cell_name egress_mirror ${work}_early_delay.lib

# check arcs
# the input checks must carry the derates of the block's own clock tree and paths, which no
# derate at the top can rebuild, so they come from a model written with the derated delays
# annotated; the timing checks themselves are not derated
puts [exec $::env(PYTHON_EXE) $scripts/sdf_delays.py derated $work.sdc ${work}_underated.sdf ${work}_derated.sdf]
annotate ${work}_derated.sdf
write_timing_model -library_name egress_mirror_$corner -cell_name egress_mirror ${work}_check.lib

file delete ${work}_loaded.spef ${work}_underated.sdf ${work}_early.sdf ${work}_derated.sdf
