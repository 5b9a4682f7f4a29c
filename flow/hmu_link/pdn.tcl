# Power grid: M1 and M2 rails, M5 straps, which are also the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps of 0.12 um left the register files 1.02% below VDD at sign-off,
# against 1%, since each file's 2 mW comes in over one or two straps of each
# net. Straps of 0.216 um took the flow's own estimate from 1.27% to 0.76%, and
# take no track from the signal layers below.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# register files
# Their supply pins are M4 bars across the whole macro, which blocks only M1 to
# M4. The core straps run on over them, and this grid adds the M4 to M5 vias.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_64x64}
add_pdn_connect -grid regfile -layers {M4 M5}
