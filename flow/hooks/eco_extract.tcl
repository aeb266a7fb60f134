source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc

# the output ports' nets take their ports' names here too, so that the parasitics carry the names that
# the ECO's database will have (flow/hooks/eco_port_names.tcl)
source [file join [file dirname [info script]] eco_port_names.tcl]
name_port_nets [ord::get_db_block]

# extraction orders the routed wires again, and a database written after it lost most of the router's
# patches in its DEF and 13 shapes in its GDS on run full3, so it runs in a session of its own that
# writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
