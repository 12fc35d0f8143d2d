# ECO on the routed top: netlist patch, scan flops, clock leaves, scan link and the ECO room

proc fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

# The stage reads the base database itself, or works on the one that
# eco_route.tcl has loaded.
set loaded [expr {[[ord::get_db] getChip] != "NULL"}]
set wanted [expr {$loaded ? {ECO_PATCH} : {ECO_BASE_ODB ECO_PATCH ECO_ODB}}]
foreach name $wanted {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {$name ne "ECO_ODB" && ![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# Fill cells would hold the room, so a standalone run takes them out, as
# eco_route.tcl does before it sources this file.
if {!$loaded} {
  read_db $::env(ECO_BASE_ODB)
  remove_fillers
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Name lookup for the patch
# Names from synthesis are stored with escaped brackets and names made by
# OpenROAD without, and write_verilog prints both the same way, so the patch
# gives both forms and exactly one of them must exist.
proc eco_find {kind candidates} {
  global block
  set found {}
  foreach name $candidates {
    if {$kind eq "inst"} {
      set object [$block findInst $name]
    } else {
      set object [$block findNet $name]
    }
    if {$object != "NULL" && [lsearch -exact $found $object] < 0} {
      lappend found $object
    }
  }
  if {[llength $found] != 1} {
    fail "$kind [lindex $candidates 0]: [llength $found] matches among {$candidates}"
  }
  return [lindex $found 0]
}

proc eco_inst {args} {
  return [eco_find inst $args]
}

proc eco_net {args} {
  return [eco_find net $args]
}

proc eco_master {name} {
  global db
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    fail "no master $name"
  }
  return $master
}

proc eco_move_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    fail "no port $name"
  }
  $bterm disconnect
  $bterm connect $net
}

proc eco_drop_net {args} {
  set net [eco_find net $args]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    fail "net [$net getName] still has pins"
  }
  odb::dbNet_destroy $net
}

# Nets of the cells that the patch removes lose a pin, so their wires are
# routed again.
set eco_touched_nets {}
set stream [open $::env(ECO_PATCH) r]
set patch_text [read $stream]
close $stream
foreach {line name} [regexp -all -inline {lappend eco_removed \[eco_inst \{([^\}]+)\}\]} $patch_text] {
  foreach iterm [[eco_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $eco_touched_nets $net] < 0} {
      lappend eco_touched_nets $net
    }
  }
}

set before [llength [$block getInsts]]
source $::env(ECO_PATCH)
foreach name $eco_added {
  if {[$block findInst $name] == "NULL"} {
    fail "the patch did not create $name"
  }
}
puts "patch: [llength $eco_added] cells added, [llength $eco_removed] removed,\
  [llength $eco_flops] new flops"

# Scan flops
# The new flops are rebuilt as their scan twins under their own names, as
# flow/scripts/scan_insert.tcl does, because swapMaster refuses a master with
# more pins.
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name clock
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    fail "new flop $name is a $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [eco_master "SDFHx${size}_ASAP7_75t_${vt}"] $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  if {[[$inst findITerm QN] getNet] == "NULL"} {
    set net [odb::dbNet_create $block "${name}_QN"]
    [$inst findITerm QN] connect $net
  }
  lappend new_flops [list $inst $clock]
}

# ECO room
# 12 by 10 um on the die's x center, 2 to 12 um below the top of the south
# strip, which ends 1.08 um below the slices (flow/scripts/top_floorplan.tcl).
set slice_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vrf_slice"} {
    set y [[$inst getBBox] yMin]
    if {$slice_bottom eq "" || $y < $slice_bottom} {
      set slice_bottom $y
    }
  }
}
if {$slice_bottom eq ""} {
  fail "no vrf_slice instance"
}
set center_x [expr {[[$block getDieArea] dx] / 2}]
set strip_top [expr {$slice_bottom - round(1.08 * $dbu)}]
set room [list [expr {$center_x - 6 * $dbu}] [expr {$strip_top - 12 * $dbu}] \
  [expr {$center_x + 6 * $dbu}] [expr {$strip_top - 2 * $dbu}]]
lassign $room room_x0 room_y0 room_x1 room_y1
set room_center [list $center_x [expr {($room_y0 + $room_y1) / 2}]]
puts [format "ECO room: %.3f %.3f to %.3f %.3f um" [expr {$room_x0 / double($dbu)}] \
  [expr {$room_y0 / double($dbu)}] [expr {$room_x1 / double($dbu)}] [expr {$room_y1 / double($dbu)}]]

# Placement in the room
# The new cells start on a grid across the room. Every other placed cell is
# locked, so that the legalizer moves only the new ones, and is set back to
# PLACED after.
set new_cells {}
foreach name $eco_added {
  lappend new_cells [$block findInst $name]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set count [llength $new_cells]
set columns [expr {max(1, int(ceil(sqrt($count * 12.0 / 10.0))))}]
set rows [expr {int(ceil($count / double($columns)))}]
set step_x [expr {($room_x1 - $room_x0) / ($columns + 1)}]
set step_y [expr {($room_y1 - $room_y0) / ($rows + 1)}]
set index 0
foreach inst $new_cells {
  set x [expr {$room_x0 + $step_x * (1 + $index % $columns)}]
  set y [expr {$room_y0 + $step_y * (1 + $index / $columns)}]
  $inst setLocation [expr {$site * round($x / double($site))}] [expr {$row * round($y / double($row))}]
  $inst setPlacementStatus PLACED
  incr index
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set outside 0
foreach inst $new_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $room_x0 || [$box xMax] > $room_x1 || [$box yMin] < $room_y0 || [$box yMax] > $room_y1} {
    puts "outside the ECO room: [$inst getName] at [$inst getLocation]"
    incr outside
  }
}
if {$outside} {
  fail "$outside new cells outside the ECO room"
}
puts "placed $count new cells in the ECO room"

# Clock leaves
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [$inst getName]"
    } elseif {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match CKINV* $master] || [string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } else {
      return "logic [$inst getName]"
    }
  }
  return "deep"
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact $eco_added [$inst getName]] >= 0} {
    continue
  }
  lappend registers $inst
}
foreach entry $new_flops {
  lassign $entry flop clock
  set nearest ""
  foreach inst $registers {
    if {![string match {u_select.*} [$inst getName]]} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set gap [distance $inst [$flop getLocation]]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $inst]
    }
  }
  if {$nearest eq ""} {
    fail "no register of u_select is clocked from $clock for [$flop getName]"
  }
  set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  puts "clock: [$flop getName] on [$leaf getName], the leaf of [[lindex $nearest 1] getName]"
}

# Scan link
# One link between two top registers of the new flops' clock, the pair
# nearest the room, is cut and passed through the new flops. Buffers that
# hold repair put on the link stay in front of the first new flop.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set clock [lindex $new_flops 0 1]
set best ""
foreach inst $registers {
  if {[clock_root [$inst findITerm CLK]] ne $clock} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq "" || [lsearch -exact $eco_added [$source getName]] >= 0} {
    continue
  }
  set gap [expr {[distance $inst $room_center] + [distance $source $room_center]}]
  if {$best eq "" || $gap < [lindex $best 0]} {
    set best [list $gap $source $inst]
  }
}
if {$best eq ""} {
  fail "no scan link between two registers clocked from $clock"
}
lassign $best gap source sink
set link [[$sink findITerm SI] getNet]
set scan_enable [[$sink findITerm SE] getNet]
set chain [lsort -command {apply {{a b} {
  expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}
}}} $new_flops]
[$sink findITerm SI] disconnect
set previous $link
foreach entry $chain {
  set flop [lindex $entry 0]
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable
  set previous [[$flop findITerm QN] getNet]
}
[$sink findITerm SI] connect $previous
puts "scan: link [$source getName] to [$sink getName] ([$link getName]) passes through\
  [llength $chain] new flops"

if {!$loaded} {
  write_db $::env(ECO_ODB)
  puts "wrote $::env(ECO_ODB): [expr {[llength [$block getInsts]] - $before}] cells more than the base"
}
