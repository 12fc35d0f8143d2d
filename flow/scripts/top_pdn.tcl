# skive_vrf power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and mesh
# The top's rows reach M6 through M5 straps. M6 crosses the slices and meets
# their M5 supply pins, M7 ties the M6 straps together, and M8 and M9 form
# the mesh that the bumps feed. The slice abstracts obstruct M1 to M5, so the
# M5 straps stop at the slice edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.36 -pitch 6.48 -offset 1.62
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.384 -pitch 6.48 -offset 1.62
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 12.96 -offset 3.24
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.92 -offset 6.48
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.92 -offset 6.48
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default V6 cuts stand too close for the deck's spacing rule, and the
# default V8 arrays break the GDS rules, so both connections get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are the M5 straps of their own grids.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vrf_slice \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slices -layers {M5 M6}

# Payload macros
# Their supply pins are M4 bars, picked up by the M5 straps that cross them.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid payload -layers {M4 M5}
