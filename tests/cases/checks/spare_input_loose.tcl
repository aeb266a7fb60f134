# A placed database in which one spare flip-flop's scan enable is on scan_en instead of its tie cell,
# for the scan rule of scripts/check_floorplan.tcl, which must fail on it.
# usage: IN_ODB=<3_place.odb> OUT_ODB=<bad.odb> openroad -exit tests/cases/checks/spare_input_loose.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set spare [$block findInst spare_m00_sdff_0]
if { $spare eq "NULL" } {
  error "no spare_m00_sdff_0 in $::env(IN_ODB)"
}
set scan_en_net [[$block findBTerm scan_en] getNet]
[$spare findITerm SE] connect $scan_en_net
write_db $::env(OUT_ODB)
