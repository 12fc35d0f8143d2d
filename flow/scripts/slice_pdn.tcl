# vrf_slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and M5 straps
# The M5 straps are the slice's supply pins. The top lands its M6 straps on
# them, so they run the full core height, over the bank macros too.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SLICE_STRAP_WIDTH) \
  -spacing $::env(SLICE_STRAP_SPACING) -pitch $::env(SLICE_STRAP_PITCH) \
  -offset $::env(SLICE_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Bank macros
# Their supply pins are M4 bars across the whole macro, picked up by every
# M5 strap that crosses them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
