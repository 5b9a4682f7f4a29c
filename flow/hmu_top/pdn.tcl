# Power grid: M1/M2 rails, M5 straps, M6 and M7 straps over the partitions

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 carries the supply pins. M5 runs only between the partitions, whose own
# M5 straps take its place over them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 at the stock pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# partitions
define_pdn_grid -name partitions -macro -cells {hmu_link} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars, reached by the core M5 straps that pass over them.
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeregfile_128x64} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid srams -layers {M4 M5}
