# Entry clock gates
# Each queue entry's registers lie all over its half, because the pick and
# the tag compare of every entry share the same logic. The tree builder
# moves each clock gate to the centroid of its registers, so all 16 entry
# gates of a half met within about 4 x 4 um, with the root buffers of their
# branches, the register tree's leaves that feed them and its delay buffers,
# about 35 clock cells in one spot where the detailed route could not finish.
# Before the tree, a grid of points over the middle half of each half's entry
# registers is given to the gates, in the order of each gate's own register
# centroid. After the tree, each gate goes to its point, with its branch's
# root buffer and a delay buffer that drives only that gate beside it.

proc gate_sinks {gate} {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc quartiles {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {$count / 4}]] [lindex $sorted [expr {(3 * $count) / 4}]]]
}

proc entry_gate_points {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^(.*)\.g_entry\\?\[[0-9]+\\?\]\.} [$inst getName] -> owner]} {
      dict lappend groups $owner $inst
    }
  }

  set points [dict create]
  set dbu [$block getDbUnitsPerMicron]
  dict for {owner gates} $groups {
    set xs {}
    set ys {}
    set centroids {}
    foreach gate $gates {
      set sinks [gate_sinks $gate]
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        lassign $sink x y
        lappend xs $x
        lappend ys $y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $sinks]
      lappend centroids [list [$gate getName] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    lassign [quartiles $xs] x0 x1
    lassign [quartiles $ys] y0 y1

    set total [llength $gates]
    set aspect [expr {double($x1 - $x0) / max(1, $y1 - $y0)}]
    set columns [expr {max(1, min($total, round(sqrt($total * $aspect))))}]
    set rows [expr {int(ceil(double($total) / $columns))}]
    set pitch_x [expr {double($x1 - $x0) / $columns}]
    set pitch_y [expr {double($y1 - $y0) / $rows}]

    set by_x [lsort -integer -index 1 $centroids]
    for {set column 0} {$column < $columns} {incr column} {
      set stack [lsort -integer -index 2 [lrange $by_x [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
      set row 0
      foreach entry $stack {
        set x [expr {$x0 + round(($column + 0.5) * $pitch_x)}]
        set y [expr {$y0 + round(($row + 0.5) * $pitch_y)}]
        dict set points [lindex $entry 0] [list $x $y]
        incr row
      }
    }
    utl::info FLW 921 [format "entry gates of %s: %d points on %d x %d over x %.1f-%.1f, y %.1f-%.1f um" \
      $owner $total $columns $rows [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
      [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  return $points
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {$x + [[$inst getMaster] getWidth]}]
}

proc move_entry_gates {block points} {
  set moved 0
  dict for {name point} $points {
    set gate [$block findInst $name]
    lassign $point x y
    set x [place_beside $gate $x $y]
    incr moved

    # root buffer of the gate's branch
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]]} {
        set x [place_beside $inst $x $y]
        incr moved
      }
    }

    # delay buffer that feeds only this gate
    set clock_net [[$gate findITerm CLK] getNet]
    if {[llength [$clock_net getITerms]] == 2} {
      foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match delaybuf_* [$inst getName]]} {
          set x [place_beside $inst $x $y]
          incr moved
        }
      }
    }
  }
  utl::info FLW 925 "entry gates: $moved gates and clock buffers moved to the gates' points"
}
