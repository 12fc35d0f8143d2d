# The platform estimates clock wires at 51 ohm/um, as on a thin layer. The
# tree is routed on the upper layers, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
