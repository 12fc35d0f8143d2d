# skive_vrf power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and mesh
# The top's rows reach M6 through M5 straps. M6 crosses the strip, M7 ties
# the M6 straps together, and M8 and M9 form the mesh that the bumps feed.
# The slice abstracts obstruct M1 to M5, so the M5 straps stop at the slice
# edges.
#
# The slices draw about 70 mW each, 6 W/mm2 under their outlines, from bumps
# 50 um apart on each rail. M8 and M9 are thin (0.4 ohm a square), so both
# carry straps of nearly the widest legal size at the narrowest spacing, and
# M7 is strapped every 1.62 um. With the M8 and M9 straps 25.92 um apart the
# slices dropped 140 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.36 -pitch 6.48 -offset 1.62
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.384 -pitch 6.48 -offset 1.62
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.266 -pitch 1.62 -offset 0.54
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.0 -pitch 5.8 -offset 1.45
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.0 -pitch 5.8 -offset 1.45
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default V6 cuts stand too close for the deck's spacing rule, and the
# default V8 arrays break the GDS rules, so both connections get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are the M5 straps of their own grids, and the top lands
# M6 straps on them every 1.08 um. The drop solver draws a block's whole
# current from the middle of each supply pin, so one strap of each rail
# passes 0.27 um either side of the slice's centre line (offset 0.81).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vrf_slice \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.81
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# Payload macros
# Their supply pins are M4 bars 0.096 um wide, which the M5 straps of the
# macro grid pick up every 2.16 um and carry to the core grid's M6. The
# straps keep 0.4 um clear of the pin edges (x = 0 on the west macro,
# 6.08 um on the mirrored east one), so that the router can still drop onto
# the pins from M5. M6 straps over the macros as well took the horizontal
# tracks that the queue's nets need across the macro column, and global
# routing did not converge.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid payload -layer M5 -width 0.216 -spacing 0.144 -pitch 2.16 -offset 0.812
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
