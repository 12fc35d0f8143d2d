# Timing views of a routed level: the abstract LEF once, and the Liberty view
# of the one corner that this session loads (CORNERS holds one name). The
# slice's views feed the top; the top's are part of the hand-off.

source $::env(SCRIPTS_DIR)/load.tcl
set stage 6_final
if {[info exists ::env(VIEW_SOURCE)]} {
  set stage $::env(VIEW_SOURCE)
}
set design $::env(DESIGN_NAME)

# The flow's own SDC is not read: its driving cell on the clock ports can't
# be taken back, and it left 87 ps of port delay in the views at SS.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set corners $::env(CORNERS)
if {[llength $corners] != 1} {
  error "views: load one corner a session, not '$corners'"
}
set corner [lindex $corners 0]

# The views are written from the sign-off constraints, not from the flow's,
# which leave the scan enables free and give scan_en an eight-cycle exception.
unset -nocomplain ::env(SKIVE_FLOW)
set ::clock_tree_built 1
set ::skive_views 1
source $::env(SKIVE_SDC)

# The SDC holds the scan enables at 0 outside the flow. They are freed here,
# so that the view carries their setup and hold arcs to the scan flops and
# clock gates for the level above to time in its shift mode. Its functional
# mode holds its own enables at 0, and with them the view's pins.
unset_case_analysis [get_ports {scan_en scan_ring_en}]

# Before routing (4_cts, so that the top can start early) the wires are
# estimated from placement.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The model would add a clock port's driving cell into every arc. With
# ::skive_views set the SDC gives the clock ports none, and they are driven
# ideally here.
set_drive 0 [get_ports {core_clk ring_clk}]

# The level above supplies the source latency.
set_clock_latency -source 0 [all_clocks]

# The level above balances its tree against the registers' mean latency.
set handle [open $::env(RESULTS_DIR)/${design}_$corner.latency w]
puts $handle "core_clk [format %.1f [mean_clock_arrival core_clk]]"
close $handle

write_timing_model -scene $corner $::env(RESULTS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
