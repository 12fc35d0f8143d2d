# M5 over the register file macros' pin edges
# A register file macro's data pins are 24 nm squares on M4 at its edge,
# and its M4 supply bars end 48 nm inside that edge. The router took M5
# tracks just inside the edge for read data nets and dropped to M4 there,
# onto a supply bar, a short that no iteration removed. The macro's M5 is
# therefore blocked in a 0.5 um strip up to the pin edge. The pins keep
# their access on M4 into the channel, which is the only access that the
# router finds for them with or without the strip. The strips are laid
# once, before the detailed route, and the marker reroute finds them in
# place.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set laid 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm {rdata_out[0]}] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + 500}]
  } else {
    set x0 [expr {[$box xMax] - 500}]
    set x1 [$box xMax]
  }
  set present 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] == $m5 && [$shape xMin] == $x0 && [$shape xMax] == $x1 \
          && [$shape yMin] == [$box yMin] && [$shape yMax] == [$box yMax]} {
      set present 1
    }
  }
  if {!$present} {
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
    incr laid
  }
}
utl::info FLW 925 "M5 strips over register file macro pin edges: $laid laid"
