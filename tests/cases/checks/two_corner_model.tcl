# bad input for make integration-check: an FF timing model written in a session that holds the SS corner too;
# openroad -exit from make integration-check-bad-view, which passes the model through merge_model.py
define_corners SS FF
foreach corner {SS FF} {
  foreach flavour {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner $::env(LIBRARY_DIR)/asap7sc7p5t_${group}_${flavour}_$corner.lib
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
}
read_db $::env(VIEW_ODB)
read_spef -corner SS $::env(VIEW_SPEF)
read_spef -corner FF $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
set_false_path -from [get_ports {core_rst_n tm_rst_n}]

# port loads into the parasitics, as scripts/views/timing_model.tcl puts them
write_sdc -no_timestamp -digits 6 $::env(VIEW_BAD_SDC)
exec $::env(PYTHON_EXE) scripts/views/port_loads.py $::env(VIEW_BAD_SDC) $::env(VIEW_SPEF) $::env(VIEW_BAD_SPEF)
set_load 0 [all_outputs]
read_spef -corner SS $::env(VIEW_BAD_SPEF)
read_spef -corner FF $::env(VIEW_BAD_SPEF)

write_timing_model -scene FF -library_name egress_mirror_FF -cell_name egress_mirror $::env(VIEW_BAD_MODEL)
