# Floorplan and scan targets of a placed level: utilization, macro rows and
# orientation, keep-outs, pin sides and layers, routing layers, scan chains.
# Run: openroad -exit -no_splash scripts/check_floorplan.tcl with
# CHECK_LEVEL (vrf_slice or skive_vrf), CHECK_ODB and CHECK_CONFIG set.

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
set failures {}

# A failure's key names its row in the pending list, if it may have one.
proc fail {message {key ""}} {
  global failures
  puts "FAIL $message"
  lappend failures $key
}

proc pass {message} {
  puts "pass $message"
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

if {![file exists $odb_file]} {
  puts "FAIL no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of each level
if {$level == "vrf_slice"} {
  # The specification's 53%, in the same window as make targets. The slice
  # as built (108.0 um tall) misses it, and signoff/pending lists that.
  set utilization_range {50.0 56.0}
  set utilization_key slice_utilization
  set macro_master fakeregfile_128x64
  set macro_count 8
  set channel_range {7.0 9.0}
  set max_layer M5
  set supply_layer M5
  set sides {
    north {operand_* writeback_*}
    south {grant_* core_* ring_* scan_*}
  }
  set chains {0 core_clk 1 ring_clk}
  set copies {}
} elseif {$level == "skive_vrf"} {
  set utilization_range {0.0 100.0}
  set utilization_key ""
  set macro_master vrf_slice
  set macro_count 4
  set channel_range {0.0 12.0}
  set max_layer M7
  set supply_layer M9
  set sides {
    north {operand_* writeback_*}
    south {dispatch_* wakeup_* lane_* core_* scan_*}
    west {refill_in_* ring_*}
    east {refill_out_*}
  }
  set chains {0 core_clk 1 ring_clk}
  set copies {{u_tags\.g_copy\\?\[(\d+)\\?\]\.} 3}
} else {
  puts "FAIL unknown level $level"
  exit 1
}

# Flow settings
set config [read [open $config_file]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> configured_layer]} {
  fail "config: MAX_ROUTING_LAYER is not set in $config_file"
} elseif {$configured_layer != $max_layer} {
  fail "config: MAX_ROUTING_LAYER is $configured_layer, the plan says $max_layer"
} else {
  pass "config: MAX_ROUTING_LAYER $configured_layer"
}

# Utilization of the standard cells over the core left by the macros
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] == "CORE" || [$master getType] == "CORE_TIEHIGH" || [$master getType] == "CORE_TIELOW"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization: %.1f%% is outside %.0f to %.0f%%" $utilization $low $high] $utilization_key
} else {
  pass [format "utilization: %.1f%%" $utilization]
}

# Macros: count, one row, facing pairs
set placed_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] == $macro_master} {
    lappend placed_macros [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $placed_macros] != $macro_count} {
  fail "macros: [llength $placed_macros] of $macro_master, the plan has $macro_count"
} else {
  pass "macros: $macro_count of $macro_master"
}
set placed_macros [lsort -integer -index 0 $placed_macros]

if {$level == "vrf_slice"} {
  set row_y ""
  set index 0
  foreach entry $placed_macros {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {$row_y == ""} {
      set row_y [$box yMin]
    }
    if {[$box yMin] != $row_y} {
      fail "macros: [$inst getName] is not in the row at y [um $row_y]"
    }
    if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} {
      fail "macros: [$inst getName] reaches into the north half"
    }

    # The kit macro has its pins on its west edge, so the west macro of a
    # pair is turned to face east and the east one keeps facing west.
    set orient [$inst getOrient]
    if {$index % 2 == 0} {
      set wanted {R180 MY}
    } else {
      set wanted {R0 MX}
    }
    if {[lsearch $wanted $orient] < 0} {
      fail "macros: [$inst getName] is $orient, its pins must face the pair's channel"
    }
    incr index
  }
  lassign $channel_range low high
  for {set pair 0} {$pair < $macro_count / 2} {incr pair} {
    set west [lindex $placed_macros [expr {2 * $pair}] 1]
    set east [lindex $placed_macros [expr {2 * $pair + 1}] 1]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < $low || $channel > $high} {
      fail "macros: pin channel $pair is $channel um, the plan has $low to $high um"
    } else {
      pass "macros: pin channel $pair is $channel um"
    }
  }
} else {
  # Slices in a row along the north edge, with narrow channels
  lassign $channel_range low high
  set previous ""
  foreach entry $placed_macros {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$box yMax] < [$core yMax] - 2000} {
      fail "slices: [$inst getName] does not reach the north edge"
    }
    if {$previous != ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < $low || $channel > $high} {
        fail "slices: channel before [$inst getName] is $channel um, at most $high um"
      } else {
        pass "slices: channel before [$inst getName] is $channel um"
      }
    }
    set previous $inst
  }
}

# Keep-outs: no standard cell within 1 um of a macro
set keepout 1000
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $keepout && [$box xMin] < [$halo xMax] + $keepout &&
        [$box yMax] > [$halo yMin] - $keepout && [$box yMin] < [$halo yMax] + $keepout} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-out: [$inst getName] lies within 1 um of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-out: no cell within 1 um of a macro"
}

# Pins: side and layer
set side_failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"}]
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer != $supply_layer} {
          fail "pins: supply pin $name is on $layer, not $supply_layer"
          incr side_failures
        }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $max_layer] getRoutingLevel]} {
        fail "pins: $name is on $layer, above $max_layer"
        incr side_failures
      }
      if {$wanted == ""} {
        fail "pins: $name has no side in the plan"
        incr side_failures
        continue
      }
      set on_side [dict create \
        north [expr {[$box yMax] == [$die yMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] \
        west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on_side $wanted]} {
        fail "pins: $name is not on the $wanted edge"
        incr side_failures
      }
    }
  }
}
if {$side_failures == 0} {
  pass "pins: every pin on its edge and layer"
}

# Scan chains, traced from scan_in through SI pins and buffers to scan_out
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[regexp {^(DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "scan: [$inst getName] is not a scan flop"
    }
  }
}
if {$plain_flops > 5} {
  fail "scan: $plain_flops flops in all are not scan flops"
}

set chained 0
foreach {chain clock} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port == "NULL" || [$in_port getNet] == "NULL"} {
    fail "scan: chain $chain has no scan_in"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    # Search the net and the buffer trees that repair hung on it for the
    # next scan input, a slice's chain input or the chain's scan_out port.
    set frontier [list $net]
    set next ""
    for {set hop 0} {$hop < 8 && $next == "" && !$ended && [llength $frontier] > 0} {incr hop} {
      set deeper {}
      foreach search_net $frontier {
        foreach bterm [$search_net getBTerms] {
          if {[$bterm getName] == "scan_out\[$chain\]"} {
            set ended 1
          }
        }
        foreach iterm [$search_net getITerms] {
          if {![$iterm isInputSignal] || $next != ""} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set pin [[$iterm getMTerm] getName]
          if {$pin == "SI"} {
            set next [[$inst findITerm QN] getNet]
            set port [clock_port [$inst findITerm CLK]]
            if {$port != $clock} {
              fail "scan: chain $chain mixes clocks, [$inst getName] is on '$port'"
            }
            set last $inst
            incr length
          } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            # A slice's own chain continues the top's; trace on from its scan_out.
            set next [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
          } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output != "NULL"} {
              lappend deeper $output
            }
          }
        }
      }
      set frontier $deeper
    }
    if {$ended || $next == "" || $next == "NULL"} {
      break
    }
    set net $next
  }
  if {!$ended} {
    fail "scan: chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
  } elseif {$length == 0} {
    fail "scan: chain $chain holds no flop"
  } else {
    pass "scan: chain $chain on $clock holds $length flops"
  }
  if {$last != "" && [string match *stage1* [$last getName]]} {
    fail "scan: chain $chain ends on a synchronizer's first stage"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "scan: $chained of $scan_flops scan flops are on a chain"
} else {
  pass "scan: all $scan_flops scan flops are on a chain"
}

# Scan enables: each clock's scan flops on their own enable port, and the
# clock gates on scan_en, through buffers that repair may have added
proc enable_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

set enable_of_clock [dict create core_clk scan_en ring_clk scan_ring_en]
set enable_failures 0
set enables_seen 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $enable_of_clock $clock]} {
      continue
    }
    set wanted [dict get $enable_of_clock $clock]
  } elseif {[string match ICG* $master_name]} {
    set wanted scan_en
  } else {
    continue
  }
  incr enables_seen
  set port [enable_port [$inst findITerm SE]]
  if {$port != $wanted} {
    incr enable_failures
    if {$enable_failures <= 5} {
      fail "scan: [$inst getName] takes SE from '$port', not $wanted"
    }
  }
}
if {$enable_failures > 5} {
  fail "scan: $enable_failures SE pins in all are not on their clock's scan enable"
} elseif {$enable_failures == 0} {
  pass "scan: all $enables_seen SE pins are on their clock's scan enable"
}

# Register copies that synthesis must keep apart
set copy_pattern ""
set copy_count 0
if {[llength $copies] == 2} {
  lassign $copies copy_pattern copy_count
}
array set copy_flops {}
foreach inst [$block getInsts] {
  if {$copy_count > 0 && [[$inst getMaster] isSequential] && [regexp "^$copy_pattern" [$inst getName] -> copy]} {
    incr copy_flops($copy)
  }
}
set counts {}
for {set copy 0} {$copy < $copy_count} {incr copy} {
  lappend counts [expr {[info exists copy_flops($copy)] ? $copy_flops($copy) : 0}]
}
if {$copy_count == 0} {
  pass "copies: none at this level"
} elseif {[llength [array names copy_flops]] != $copy_count || [lindex [lsort -integer $counts] 0] == 0 ||
    [llength [lsort -unique $counts]] != 1} {
  fail "copies: flops per copy are [join $counts {, }], expected $copy_count equal copies"
} else {
  pass "copies: $copy_count copies of [lindex $counts 0] flops"
}

if {[llength $failures] == 0} {
  puts "FLOORPLAN CHECK PASS $level"
  exit 0
}

# Pending rows: the key, then whitespace and the reason
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_name $::env(CHECK_PENDING)
  set pending_file $pending_name
} else {
  set pending_name signoff/pending
  set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] $pending_name]
}
set pending_keys {}
if {[file exists $pending_file]} {
  set pending_channel [open $pending_file]
  foreach line [split [read $pending_channel] "\n"] {
    if {[regexp {^(\S+)\s} $line -> row_key]} {
      lappend pending_keys $row_key
    }
  }
  close $pending_channel
} else {
  puts "FAIL no pending list $pending_file"
}

set unlisted 0
foreach key [lsort -unique $failures] {
  if {$key != "" && [lsearch -exact $pending_keys $key] >= 0} {
    puts "pending: $key (listed in $pending_name)"
  }
}
foreach key $failures {
  if {$key == "" || [lsearch -exact $pending_keys $key] < 0} {
    incr unlisted
  }
}
if {$unlisted > 0} {
  puts "FLOORPLAN CHECK FAIL $level: [llength $failures] failures, $unlisted not listed in $pending_name"
  exit 1
}
if {[info exists ::env(CHECK_ACCEPT_PENDING)] && $::env(CHECK_ACCEPT_PENDING) == "1"} {
  puts "floorplan check: FAIL, accepted through $pending_name"
  exit 0
}
puts "FLOORPLAN CHECK FAIL $level: [llength $failures] failures, all listed in $pending_name, not accepted without CHECK_ACCEPT_PENDING=1"
exit 1
