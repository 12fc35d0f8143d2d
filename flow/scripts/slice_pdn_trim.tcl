# Channel-end straps cut back to the macro row
# pdngen runs the channel-end M3 straps over the full core height. They are
# only needed between the full rows under and over the macro row, and above
# it their via pads to every M2 rail (1,298 of them) take M3 tracks in the
# crossbar band, the most crowded part of the slice. Each strap therefore
# ends four rows above the macros' halo, and its vias above that are removed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m3 [[[ord::get_db] getTech] findLayer M3]

set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
if {$macro_top == 0} {
  error "no bank macro found"
}
set strap_top [expr {$macro_top + round(($::env(MACRO_ROWS_HALO_Y) + 4 * 0.27) * $dbu)}]

set trimmed 0
set vias_removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $m3} {
        continue
      }
      if {[$box getDX] > round(0.02 * $dbu) || [$box yMax] <= $strap_top} {
        continue
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box getWireShapeType]]
      odb::dbSBox_destroy $box
      incr trimmed
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 shape
      odb::dbSBox_create $swire $m3 $x0 $y0 $x1 $strap_top $shape
    }
    if {[llength $straps] == 0} {
      continue
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via == "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne "M3" || [$box yMin] < $strap_top} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 2]} {
          odb::dbSBox_destroy $box
          incr vias_removed
          break
        }
      }
    }
  }
}
if {$trimmed == 0} {
  error "no channel-end strap found above the macro row"
}
utl::info FLW 918 [format "channel-end straps: %d cut back to y = %.3f um, %d vias removed" \
  $trimmed [expr {$strap_top / double($dbu)}] $vias_removed]

# Bank macro vias
# pdngen fills the whole crossing of an M5 strap and a macro's M4 supply
# bar with the via's M4 pad, which is then the bar's 96 nm tall: an even
# multiple of the M4 width, which the kit's deck flags (M4.W.3), and the
# macro has no layout of its own for the pad to merge with. The vias that
# land on the bars therefore get one cut row and no enclosure above and
# below it, so that their pads are one track tall and lie inside the bars.
# Where a strap crosses a macro's edge, pdngen puts a narrower via (110 of
# the strap's 216 nm) on the part of the bar under it, and that via's M4 pad
# then ends 36 nm from the wires that reach the macro's data pins at that
# edge (M4.S.2, 40 nm). Those vias are removed: the bars stay fed by the
# straps that cross them whole.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getBBox]
  }
}
set strap_width [expr {round($::env(SLICE_STRAP_WIDTH) * $dbu)}]
set bank_vias {}
set edge_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] == "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach bank $banks {
        if {$x > [$bank xMin] && $x < [$bank xMax] && $y > [$bank yMin] && $y < [$bank yMax]} {
          if {[$box getDX] < $strap_width} {
            odb::dbSBox_destroy $box
            incr edge_vias
          } elseif {[lsearch -exact $bank_vias $via] < 0} {
            lappend bank_vias $via
          }
          break
        }
      }
    }
  }
}
foreach via $bank_vias {
  set params [$via getViaParams]
  $params setNumCutRows 1
  $params setYBottomEnclosure 0
  $params setYTopEnclosure 0
  $via setViaParams $params
}
if {[llength $bank_vias] == 0} {
  error "no via found on the bank macros' supply bars"
}
utl::info FLW 919 "bank macro vias: [llength $bank_vias] via definitions on the supply bars, each now of one cut row; $edge_vias vias at the macros' edges removed"
