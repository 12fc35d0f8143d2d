# ECO size and frozen cells: top cells added, removed, moved and resized against the base

proc fail {message} {
  puts "ECO COUNT FAIL: $message"
  exit 1
}

foreach name {ECO_BASE_ODB ECO_ODB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set limit 300

source [file join [file dirname [info script]] clock_nets.tcl]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base [[$base_db getChip] getBlock]
read_db $::env(ECO_ODB)
set eco [ord::get_db_block]

proc pins_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      lappend pins [[$iterm getMTerm] getName] [expr {$net == "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

# Added, removed, moved
# Fill cells are taken out and placed again around the new cells. Like the
# specification's cell count, this count leaves them out, and gives their
# changes apart.
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
set added {}
set removed 0
set moved 0
set resized 0
set fill_changed 0
foreach inst [$eco getInsts] {
  if {[$base findInst [$inst getName]] == "NULL"} {
    if {[is_fill $inst]} {
      incr fill_changed
      continue
    }
    lappend added [$inst getName]
  }
}
foreach inst [$base getInsts] {
  set other [$eco findInst [$inst getName]]
  if {[is_fill $inst]} {
    if {$other == "NULL" || [$inst getLocation] ne [$other getLocation]} {
      incr fill_changed
    }
    continue
  }
  if {$other == "NULL"} {
    incr removed
    continue
  }
  if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
    incr resized
  }
}
set total [expr {[llength $added] + $removed + $moved + $resized}]
puts "cells added [llength $added], removed $removed, moved $moved, resized $resized: $total of at most $limit"
puts "fill cells added, removed or moved: $fill_changed (not counted)"

set failures {}
if {$total > $limit} {
  lappend failures "cells added, removed, moved and resized: $total, above $limit"
}

# Slices
foreach inst [$base getInsts] {
  if {[[$inst getMaster] getName] ne "vrf_slice"} {
    continue
  }
  set other [$eco findInst [$inst getName]]
  if {$other == "NULL"} {
    lappend failures "slice [$inst getName] is gone"
    continue
  }
  if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient] ||
      [$inst getPlacementStatus] ne [$other getPlacementStatus]} {
    lappend failures "slice [$inst getName] was moved"
  }
  if {[pins_of $inst] ne [pins_of $other]} {
    lappend failures "slice [$inst getName] changed its pin connections"
  }
}

# Clock tree
# Every buffer and inverter on the way from a clock pin back to its port or
# clock gate is frozen. Its output may gain only clock pins of new flops.
proc clock_cells {block} {
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] != "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        dict set cells [$inst getName] 1
        set input [[$inst findITerm A] getNet]
        if {$input != "NULL"} {
          lappend nets $input
        }
      }
    }
  }
  return [dict keys $cells]
}

set tree [clock_cells $base]
set changed 0
foreach name $tree {
  set inst [$base findInst $name]
  set other [$eco findInst $name]
  if {$other == "NULL"} {
    lappend failures "clock cell $name is gone"
    incr changed
    continue
  }
  if {[[$inst getMaster] getName] ne [[$other getMaster] getName] ||
      [$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
    lappend failures "clock cell $name was moved or resized"
    incr changed
  }
  set input [[$inst findITerm A] getNet]
  set other_input [[$other findITerm A] getNet]
  if {$input == "NULL" || $other_input == "NULL" || [$input getName] ne [$other_input getName]} {
    lappend failures "clock cell $name changed its input"
    incr changed
  }
  set output [[$inst findITerm Y] getNet]
  set other_output [[$other findITerm Y] getNet]
  if {$output == "NULL" || $other_output == "NULL" || [$output getName] ne [$other_output getName]} {
    lappend failures "clock cell $name changed its output"
    incr changed
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach iterm [$other_output getITerms] {
    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set index [lsearch -exact $loads $load]
    if {$index >= 0} {
      set loads [lreplace $loads $index $index]
    } elseif {[lsearch -exact $added [[$iterm getInst] getName]] < 0 || [[$iterm getMTerm] getName] ne "CLK"} {
      lappend failures "clock net [$output getName] gained $load"
      incr changed
    }
  }
  foreach load $loads {
    lappend failures "clock net [$output getName] lost $load"
    incr changed
  }
}
foreach name $added {
  set inst [$eco findInst $name]
  set clock [$inst findITerm CLK]
  if {$clock == "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {$net == "NULL"} {
    lappend failures "new flop $name has no clock"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {[lsearch -exact $tree $driver] < 0} {
    lappend failures "new flop $name is clocked from [$net getName], which no base clock buffer drives"
  }
}
puts "clock tree: [llength $tree] buffers and inverters checked, $changed changes"

# Clock wiring
# Every clock net of the base keeps its wire shape for shape. The leaves
# that gained a new flop's clock pin are routed again and left out. The
# shapes are compared as sorted lists, so an unchanged wire written back
# in another order still matches.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return none
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      set via ""
      if {[$shape isVia]} {
        if {[$shape getTechVia] != "NULL"} {
          set via [[$shape getTechVia] getName]
        } else {
          set via [[$shape getVia] getName]
        }
      }
      lappend shapes [list [[$path_shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $via]
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete
  return [list wire [lsort $shapes]]
}

set leaves [dict create]
foreach name [clock_leaves $eco $added] {
  dict set leaves $name 1
}
set compared 0
set wired 0
set rerouted 0
foreach name [clock_nets $base] {
  if {[dict exists $leaves $name]} {
    continue
  }
  set net [$base findNet $name]
  set other [$eco findNet $name]
  if {$other == "NULL"} {
    lappend failures "clock net $name is gone"
    incr rerouted
    continue
  }
  set shapes [wire_shapes $net]
  if {$shapes ne "none"} {
    incr wired
  }
  if {$shapes ne [wire_shapes $other]} {
    lappend failures "clock net $name was rerouted"
    incr rerouted
  }
  incr compared
}
puts "clock wiring: $compared clock nets compared ($wired of them wired in the base),\
  [dict size $leaves] leaves of new flops left out, $rerouted rerouted"
if {$wired == 0} {
  lappend failures "the base has no clock net with a wire, so the clock wiring was not compared"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "ECO COUNT FAIL: $failure"
  }
  exit 1
}
puts "ECO count passed"
