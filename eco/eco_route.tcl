# ECO on the routed top: the patch placed and joined by eco_apply.tcl, then
# an incremental global route and a detailed route of the changed nets only

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_STAGE).odb $::env(ECO_BASE_STAGE).sdc
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

source $::env(ECO_SCRIPTS)/eco_apply.tcl

# Nets with a new or moved pin lose their wires, so that both routers take
# them again. Every other wire stays as it is.
set changed {}
foreach name $eco_added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
foreach net $eco_touched_nets {
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}

# Nets with a pin near the room are routed again too. A routed net that the
# router rips up beside the new cells can stop it with DRT-1231 (a pin
# without an access point), seen on u_issue1.g_entry[4].bank_q[11]/D 5 um
# from the room; nets routed afresh take their access points as usual.
set margin [expr {round($::env(ECO_REROUTE_MARGIN) * $dbu)}]
set near_x0 [expr {$room_x0 - $margin}]
set near_y0 [expr {$room_y0 - $margin}]
set near_x1 [expr {$room_x1 + $margin}]
set near_y1 [expr {$room_y1 + $margin}]
set near 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $near_x0 || [$box xMin] > $near_x1 || [$box yMax] < $near_y0 || [$box yMin] > $near_y1} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $changed $net] < 0} {
      lappend changed $net
      incr near
    }
  }
}
utl::info FLW 933 "ECO: $near nets with a pin within $::env(ECO_REROUTE_MARGIN) um of the room routed again"

set unwired 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 930 "ECO: [llength $changed] changed nets, wires of $unwired removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The routing layers are kept in the database from the floorplan. The
# markers that the route leaves go to the base flow's cleanup rounds, which
# read the report under the flow's name and these arguments.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set ::all_args [list -output_drc $drc_report -verbose 1]
detailed_route -output_drc $drc_report \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_SCRIPTS)/route_cleanup.tcl

set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report r]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
}
utl::info FLW 931 "ECO: $markers routing markers"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
if {$markers > 0} {
  utl::error FLW 932 "ECO: the detailed route left $markers markers"
}
