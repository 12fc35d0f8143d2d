# Supply mesh layers for the final report

# M8 and M9 carry only the supply mesh, and the platform gives them no
# resistance, which stops the final report's drop analysis (PSM-0021). The
# values are the extraction rules' sheet resistances of the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Nets named like a port
# When the repair buffers an output port, the port moves to a new net and
# the old net keeps the port's name (scan_out[1] behind u_slice3). The
# Verilog netlist then drives the port from two places, so such a net is
# renamed before the netlist and the SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net != "NULL" && $net != [$bterm getNet]} {
    $net rename "[$bterm getName]_inner"
    incr renamed
  }
}
utl::info FLW 927 "nets named like a port they do not reach: $renamed renamed"
