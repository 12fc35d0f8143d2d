# Bump feed points of the top's supply mesh, written as the [power] sources
# of signoff/skive_vrf.toml (the lines there were written by this script).
#
#   openroad -exit -no_splash flow/scripts/bump_sources.tcl
#
# The lines go to build/bump_sources.toml, not to the log, which breaks
# lines of more than 4 kB.
#
# The chip's bumps stand on a 50 um grid for each rail, VSS offset from VDD
# by half a pitch in both directions. Each bump lands on a 16 um pad, so
# every M9 strap of its rail that passes under the pad is fed along the
# pad's height, at points 1.6 um apart.

set odb_file build/flow/skive_vrf/results/asap7/skive_vrf/base/6_final.odb
if {[info exists ::env(BUMP_ODB)]} {
  set odb_file $::env(BUMP_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0
set step 1.6

proc m9_straps {block net_name} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  if {[llength $straps] == 0} {
    error "no M9 straps on $net_name"
  }
  return $straps
}

set out_file build/bump_sources.toml
if {[info exists ::env(BUMP_OUT)]} {
  set out_file $::env(BUMP_OUT)
}
set out [open $out_file w]
foreach {net offset} {VDD 0.0 VSS 0.5} {
  set straps [m9_straps $block $net]
  set points {}
  set bumps 0
  for {set x [expr {($offset + 0.5) * $pitch}]} {$x < [$die dx] / double($dbu)} {set x [expr {$x + $pitch}]} {
    for {set y [expr {($offset + 0.5) * $pitch}]} {$y < [$die dy] / double($dbu)} {set y [expr {$y + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        set strap_x [expr {$strap_x / double($dbu)}]
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        for {set point_y [expr {$y - $pad / 2 + $step / 2}]} {$point_y < $y + $pad / 2} {set point_y [expr {$point_y + $step}]} {
          if {$point_y * $dbu < $strap_y0 || $point_y * $dbu > $strap_y1} {
            continue
          }
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr fed
        }
      }
      if {$fed == 0} {
        error "the $net bump at $x $y reaches no M9 strap"
      }
      incr bumps
    }
  }
  puts "$net: $bumps bumps, [llength $points] points"
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
