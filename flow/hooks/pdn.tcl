# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the kit gives no resistance above M7, which the flow's IR analysis needs
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# core grid, pitches from the static drop budget in the floorplan document
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

# M6 and M8 both run east-west, so every path between them goes through the M7 straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# state and descriptor RAMs
# an 8.36 um register file met only one or two core M5 straps and no M7 strap, and drew its current
# through them (4.25% of drop on VDD and 4.55% on VSS at state bank 1, run full1), so each gets an M5
# and an M7 strap of its own down its middle
define_pdn_grid -name regfiles -voltage_domains CORE -macro -orient {R0 MY} -halo {0.1 0 0.1 0} \
  -grid_over_boundary -cells {fakeregfile_128x64}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 8.36 -offset 4.024
add_pdn_stripe -grid regfiles -layer M7 -width 0.416 -spacing 0.096 -pitch 8.36 -offset 3.716
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch 0.078

# other macros: their M4 supply stripes meet the core M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.16 2.16 2.16 2.16} \
  -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid macros -layers {M4 M5}
