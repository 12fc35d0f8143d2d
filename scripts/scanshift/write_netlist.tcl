# Netlist of a placed level, or of its floorplan with the chains stitched here
read_db $::env(ODB)

if {[info exists ::env(SCAN_INSERT)]} {
  # The flow defines this helper, a bare session does not.
  proc place_density_with_lb_addon {} {
    return $::env(PLACE_DENSITY)
  }
  source $::env(SCAN_INSERT)
}

write_verilog $::env(NETLIST)
