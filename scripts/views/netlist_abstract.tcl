read_db $::env(VIEW_ODB)

# netlist for LVS at the top: every instance, fillers, taps and decaps too, with its supply pins
write_verilog -include_pwr_gnd $::env(VIEW_SUPPLY_NETLIST)

# abstract
# every routing layer of the block is covered whole; lef_obstructions.py keeps the cover of
# M1 to M7 and leaves M8 and M9 to the supply pins
write_abstract_lef -bloat_occupied_layers $::env(VIEW_RAW_LEF)
