# ECO on the routed top: the patch placed and joined by eco_apply.tcl, then
# an incremental global route and a detailed route of the changed nets only

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_STAGE).odb $::env(ECO_BASE_STAGE).sdc
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

source $::env(ECO_SCRIPTS)/eco_apply.tcl
source $::env(ECO_SCRIPTS)/clock_nets.tcl

# Clock nets
# The clock tree is frozen, so its nets keep their wires. Only the leaves
# that gain a new flop's clock pin are routed again.
set clock_tree [dict create]
foreach name [clock_nets $block] {
  dict set clock_tree $name 1
}
set leaves [dict create]
foreach name [clock_leaves $block $eco_added] {
  dict set leaves $name 1
  utl::info FLW 934 "ECO: clock leaf $name gains a new flop and is routed again"
}

proc frozen_clock {net} {
  global clock_tree leaves
  return [expr {[dict exists $clock_tree [$net getName]] && ![dict exists $leaves [$net getName]]}]
}

# The base copy must bring its clock wires FIXED (clock_wires_fixed.py).
# The detailed router rips up routed wires in the regions that it works on,
# clock wires among them, and only a FIXED wire is kept as it is.
set loose 0
foreach name [dict keys $clock_tree] {
  set net [$block findNet $name]
  if {[frozen_clock $net] && [$net getWire] != "NULL" && [$net getWireType] ne "FIXED"} {
    incr loose
  }
}
if {$loose > 0} {
  utl::error FLW 937 "ECO: $loose clock nets of $::env(ECO_BASE_STAGE).odb have a wire that is not FIXED"
}

# Nets with a new or moved pin lose their wires, so that both routers take
# them again. Every other wire stays as it is.
set changed {}
foreach name $eco_added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [frozen_clock $net]} {
      continue
    }
    if {[lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
foreach net $eco_touched_nets {
  if {[frozen_clock $net]} {
    utl::warn FLW 936 "ECO: clock net [$net getName] loses a pin of a removed cell but keeps its wire"
    continue
  }
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}

# Nets with a pin near the room are routed again too. A routed net that the
# router rips up beside the new cells can stop it with DRT-1231 (a pin
# without an access point), seen on u_issue1.g_entry[4].bank_q[11]/D 5 um
# from the room; nets routed afresh take their access points as usual.
# Frozen clock nets are left out here as well.
set margin [expr {round($::env(ECO_REROUTE_MARGIN) * $dbu)}]
set near_x0 [expr {$room_x0 - $margin}]
set near_y0 [expr {$room_y0 - $margin}]
set near_x1 [expr {$room_x1 + $margin}]
set near_y1 [expr {$room_y1 + $margin}]
set near 0
set kept [dict create]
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
    if {[frozen_clock $net]} {
      dict set kept [$net getName] 1
      continue
    }
    if {[lsearch -exact $changed $net] < 0} {
      lappend changed $net
      incr near
    }
  }
}
utl::info FLW 933 "ECO: $near nets with a pin within $::env(ECO_REROUTE_MARGIN) um of the room routed again"
utl::info FLW 935 "ECO: [dict size $kept] clock nets with a pin within $::env(ECO_REROUTE_MARGIN) um of the room keep their wires"

# A leaf that gains a flop comes FIXED from the base copy. Its net is set
# ROUTED again, because the router leaves a net's wire type as it is, and
# the cleanup rounds would otherwise never route the leaf again.
set unwired 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  if {[$net getWireType] eq "FIXED"} {
    $net setWireType ROUTED
  }
}
utl::info FLW 930 "ECO: [llength $changed] changed nets, wires of $unwired removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The routing layers are kept in the database from the floorplan. The
# markers that the route leaves go to the base flow's cleanup rounds, which
# read the report under the flow's name and these arguments.
#
# The frozen clock nets are FIXED, so neither the detailed router nor the
# cleanup rounds take up their wires. The ECO count still compares each
# clock net's wire with the base's.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set ::all_args [list -output_drc $drc_report -verbose 1]
detailed_route -output_drc $drc_report \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_SCRIPTS)/route_cleanup.tcl

# A cleanup round that stops leaves no report, which is not a clean route
set markers 0
set reported [file exists $drc_report]
if {$reported} {
  set stream [open $drc_report r]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
  utl::info FLW 931 "ECO: $markers routing markers"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
if {!$reported} {
  utl::error FLW 938 "ECO: the detailed route left no report $drc_report"
}
if {$markers > 0} {
  utl::error FLW 932 "ECO: the detailed route left $markers markers"
}
