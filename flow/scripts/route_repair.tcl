# Repair of a routed level, ahead of the filler cells
# The routed top read the select loop 120 ps worse than the global-route
# repair had left it: on the worst path the extracted nets carry 20 to 40%
# more capacitance than the global router's estimate, and the refill bus's
# repeaters and the grant wires to the slices miss the slew limit
# (runs/2026-12-27-top-route-repair.rst). The repair here works from an
# extraction of the routed database and changes cell sizes only, so that
# every net keeps its routed wire and the extraction stays valid for it.
# Only the nets of changed cells, and of the cells beside them, are routed
# again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extraction
# The extraction runs in a session of its own. Extracted in the repair
# session itself, the detailed route took every net as unrouted
# (runs/2026-12-26-slice-route-repair-3.rst).
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
set ::env(ROUTE_EXTRACT_ODB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(ROUTE_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $::env(FLOW_SCRIPTS)/route_extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]

proc repair_summary {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 940 [format "route repair, %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $cap]
}
repair_summary before

# Every cell's master and pin nets, to find the changed ones afterwards
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
  dict set before $inst [list [$inst getMaster] $nets]
}

global_route -start_incremental

# Registers on branch nets
# The tree builder can hang a lone register on a net that also drives leaf
# buffers, and that register then misses a leaf buffer's delay: in slice
# route 11 a grant register in a bank channel was clocked 60.2 ps before the
# port registers' mean, over the 58.8 ps that port timing allows. Each such
# register gets a leaf buffer of its own, of the leaves' size. This is done
# here rather than after the tree, so that a routed level keeps its route.
set branch_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_master ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set leaf_master $master
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [$master getName]]} {
      lappend registers $inst
    }
  }
  if {$leaf_master eq "" || [llength $registers] == 0} {
    continue
  }
  foreach register $registers {
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_branch_$branch_index"]
    set leaf [odb::dbNet_create $block "clknet_branch_$branch_index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    if {[$register getGroup] != "NULL"} {
      [$register getGroup] addInst $buffer
    }
    incr branch_index
  }
}
utl::info FLW 926 "registers on branch nets: $branch_index given a leaf buffer"
repair_summary "after the branch registers' leaf buffers"

# The timer's parallel search spins with a dozen threads beside a running
# route (no pass of the repair in 13 minutes), so the repairs run on four
# and the route on the flow's count.
set_thread_count 4

# Setup, by sizing and pin swaps only
repair_timing -setup -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -setup_margin $::env(SKIVE_ROUTE_REPAIR_MARGIN) \
  -repair_tns 100
repair_summary "after sizing for setup"

# Slew
# The drivers of nets over the slew limit are made stronger, one size of
# their own kind a round, up to the largest. Scan flops are in the flow's
# don't-use list, so the resizer does not size them itself.
proc stronger_master {master} {
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind size flavor vt]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$candidate getName] -> other_kind other_size other_flavor other_vt]} {
        continue
      }
      if {$other_kind ne $kind || $other_vt ne $vt || $other_size <= $size} {
        continue
      }
      if {$best eq "" || $other_size < $best_size} {
        set best $candidate
        set best_size $other_size
      }
    }
  }
  return $best
}

proc slew_violators {} {
  set report [file join $::env(REPORTS_DIR) route_repair_slew.rpt]
  report_check_types -max_slew -violators -format end > $report
  set pins {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[string match "*(VIOLATED)*" $line] && [regexp {^\s*(\S+)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return $pins
}

for {set round 1} {$round <= 4} {incr round} {
  set resized 0
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      # by object, since the database keeps names such as
      # u_refill.stage1_data\[24\]$_DFF_P_ with their escapes
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst != "NULL" && [lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }
  foreach inst $drivers {
    set stronger [stronger_master [$inst getMaster]]
    if {$stronger ne ""} {
      $inst swapMaster $stronger
      incr resized
    }
  }
  utl::info FLW 942 "route repair, slew round $round: [llength $drivers] drivers, $resized made stronger"
  if {$resized == 0} {
    break
  }
}
repair_summary "after sizing for slew"

# Hold, with delay cells on the short paths
repair_timing -hold -hold_margin $::env(SKIVE_ROUTE_REPAIR_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_summary "after hold repair"

# Level's own edits
if {[env_var_exists_and_non_empty SKIVE_ROUTE_REPAIR_EDITS]} {
  source $::env(SKIVE_ROUTE_REPAIR_EDITS)
}

# Changed cells
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    dict set changed $inst 1
    continue
  }
  lassign [dict get $before $inst] master nets
  set now {}
  foreach iterm [$inst getITerms] {
    lappend now [$iterm getNet]
  }
  if {$master != [$inst getMaster] || $nets ne $now} {
    dict set changed $inst 1
  }
}

# Only the changed cells move in legalization.
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $changed $inst] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  dict set status $inst PLACED
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [dict keys $status] {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets routed again: those of the changed cells and of the cells within
# SKIVE_ROUTE_REPAIR_NEAR um of them, whose wires can block a resized
# cell's pins (DRT-1231 on an untouched pin beside an ECO's cells). The
# changed cells are binned on a 10 um grid to find their neighbours.
set near [expr {round($::env(SKIVE_ROUTE_REPAIR_NEAR) * $dbu)}]
set bin [expr {10 * $dbu}]
set bins {}
foreach inst [dict keys $changed] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $near}]
  set y0 [expr {[$box yMin] - $near}]
  set x1 [expr {[$box xMax] + $near}]
  set y1 [expr {[$box yMax] + $near}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}
set reroute {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set hit [dict exists $changed $inst]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  if {!$hit && [dict exists $bins $key]} {
    foreach area [dict get $bins $key] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set hit 1
        break
      }
    }
  }
  if {!$hit} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute $net 1
    }
  }
}
set unwired 0
foreach net [dict keys $reroute] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 941 "route repair: [dict size $changed] changed cells, wires of $unwired nets removed"

set_thread_count $::env(NUM_CORES)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_repair_congestion.rpt

# The route stops after SKIVE_ROUTE_REPAIR_END_ITERATION iterations and
# leaves what is left to the flow's cleanup rounds: the slice's run held 22
# markers from iteration 5 on, at 20 minutes an iteration on three threads.
# On build 10 the top's route stopped in iteration 2 with DRT-1231 on a pin
# beside the rerouted nets (u_issue1.g_entry[11].slot_q[2]/D). Should that
# happen, the pin is read from the stage's log, the wires of every net of
# the cells within 2 um of its cell are removed too, and the route starts
# again, up to three times; after that every signal net is routed again
# from the global router's guides. On build 10 the second start passed the
# iteration and the pin.
proc drt_1231_inst {block} {
  set log $::env(LOG_DIR)/5_3_fillcell.tmp.log
  if {![file exists $log]} {
    return NULL
  }
  set stream [open $log r]
  set name ""
  while {[gets $stream line] >= 0} {
    regexp {\[ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name
  }
  close $stream
  if {$name eq ""} {
    return NULL
  }
  return [$block findInst $name]
}

proc unwire_around {block inst distance} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $distance}]
  set y0 [expr {[$box yMin] - $distance}]
  set x1 [expr {[$box xMax] + $distance}]
  set y1 [expr {[$box yMax] + $distance}]
  set count 0
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1 || [[$other getMaster] isBlock]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set ::all_args [list -output_drc $drc_report -verbose 1]
set routed 0
for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(SKIVE_ROUTE_REPAIR_END_ITERATION) -verbose 1} message]} {
    set routed 1
    break
  }
  set inst [drt_1231_inst $block]
  if {$attempt == 4 || $inst == "NULL"} {
    break
  }
  set count [unwire_around $block $inst [expr {2 * $dbu}]]
  utl::warn FLW 947 "route repair: the route stopped ($message) at [$inst getName]; wires of $count more nets removed, route attempt [expr {$attempt + 1}]"
}
if {!$routed} {
  utl::warn FLW 946 "route repair: the route stopped ($message), every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
source $::env(FLOW_SCRIPTS)/route_cleanup.tcl

# Antennas, once more as in the flow's route step
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$::all_args
}
repair_summary "after routing, on the extraction from before it"
