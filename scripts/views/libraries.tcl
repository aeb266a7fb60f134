# the reduced standard cells and the macros' typical-only views, at one corner
proc read_corner_libraries { corner } {
  foreach flavour {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty $::env(LIBRARY_DIR)/asap7sc7p5t_${group}_${flavour}_$corner.lib
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
}

# the block as signed off: routed database, extracted parasitics, one mode's constraints
proc load_block { corner sdc spef } {
  read_corner_libraries $corner
  read_db $::env(VIEW_ODB)
  read_spef $spef

  # at_mean_arrival measures the built tree only once clock_tree_built is set
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps -capacitance fF
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # a net that was reduced while the SDC measured the clock arrival keeps the load it had then,
  # so the parasitics are read again once every load is set
  read_spef $spef
}
