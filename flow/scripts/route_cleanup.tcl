# Reroute the nets that the detailed route left markers on
# The router's last iterations work on a few stubborn tiles for hours without
# a change. Here the wires of every signal net named in a marker are removed
# and the router runs again, which routes only those nets, up to three rounds.
# The routed database is saved first, so that a failed round costs nothing.

proc marker_nets {report} {
  set nets {}
  set markers 0
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split $sources " "] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $stream
  return [list $markers $nets]
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [marker_nets $drc_report] markers nets
utl::info FLW 920 "route cleanup: $markers markers on [llength $nets] signal nets"

if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_cleanup.odb
  set block [ord::get_db_block]

  # M5 over the macros' pin edges, if the route before did not lay them
  source $::env(FLOW_SCRIPTS)/macro_edge_strips.tcl

  # Each round stops after eight iterations, so that a round that stalls
  # hands its markers' nets to the next one instead of running to the
  # flow's end iteration. The later value of a repeated option stands.
  set round_args [concat $::all_args [list -droute_end_iter 8]]
  for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
    set removed 0
    set fixed 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net == "NULL"} {
        utl::warn FLW 921 "route cleanup: no net $name"
        continue
      }
      # A FIXED wire was frozen on purpose (the clock tree of an ECO), so it
      # stays, and its markers are left to the nets around it.
      if {[$net getWireType] eq "FIXED"} {
        incr fixed
        continue
      }
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    utl::info FLW 922 "route cleanup round $round: wires of $removed nets removed, $fixed FIXED nets kept"
    file delete $drc_report
    if {[catch {detailed_route {*}$round_args} message]} {
      utl::warn FLW 923 "route cleanup round $round stopped: $message"
      break
    }
    lassign [marker_nets $drc_report] markers nets
    utl::info FLW 924 "route cleanup round $round: $markers markers left on [llength $nets] signal nets"
  }
}
