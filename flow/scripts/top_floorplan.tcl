# skive_vrf floorplan: slice row, payload macros, refill stages and pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {[$die dx] / double($dbu)}]
set ::die_height [expr {[$die dy] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Slices
# u_slice0 to u_slice3 stand west to east against the top of the core, with
# 10.2 um channels. The row starts on a multiple of 0.432 um, so the slice
# pins on M3 and M5 land on the top's tracks and the top pins above them can
# sit on the same tracks.
set slices [insts_of vrf_slice]
if {[llength $slices] != 4} {
  error "expected 4 vrf_slice instances, found [llength $slices]"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set channel 10.208
set slice_pitch [expr {$slice_width + $channel}]
set slice_x0 5.616
set slice_y [expr {$core_top - $slice_height}]

foreach inst $slices {
  if {![regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    error "unexpected slice instance [$inst getName]"
  }
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$slice_x0 + $index * $slice_pitch}] $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# The select loop (both queue halves, the age matrix, select and grant and the
# tag array) sits under the u_slice1/u_slice2 boundary, half 0 to the west
# and half 1 to the east. Nothing else is pulled into that part of the strip:
# the payload macros are read and written one cycle away from the loop, so
# each half's pair stands 110 um out, with its payload and lane pins.
set center [expr {$slice_x0 + 2 * $slice_pitch - $channel / 2.0}]
set half_center [list [expr {$center - 110.0}] [expr {$center + 110.0}]]

# Payload macros
# Each half's two macros stand back to back at the south edge, with their
# pin edges facing out to the west and east. Facing
# each other across an 8 um channel, which gets no rows, they put about 300
# pins into it, and global routing overflowed there (runs/2026-12-24-top-cts-3.rst).
set payload_width [microns [[[lindex [insts_of fakeregfile_32x46] 0] getMaster] getWidth]]
foreach inst [insts_of fakeregfile_32x46] {
  if {![regexp {u_payload(\d)_(low|high)\.} [$inst getName] -> half part]} {
    error "payload macro [$inst getName] is outside the payload RAMs"
  }
  set middle [lindex $half_center $half]
  if {$part eq "low"} {
    set x [expr {$middle - 1.0 - $payload_width}]
    set orient R0
  } else {
    set x [expr {$middle + 1.0}]
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x 2.16] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Refill stages
# Stage 1 is fenced at the west end of the strip and stage 2 at the east end,
# so the 576-bit bus crosses the strip once, from stage to stage, on M6.
# Without the fences the placer is free to put both stages anywhere on the
# line, because every position between the pins has the same wire length.
# The fence edges are on the site and row grid, or the legalizer reports
# cells that straddle them.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set strip_top [expr {$slice_y - 1.08}]

proc on_sites {x origin} {
  return [expr {$origin + 0.054 * round(($x - $origin) / 0.054)}]
}

proc fence {name x0 x1 y0 y1 pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "fence $name: $count instances"
}

fence refill_stage1 $core_x0 [on_sites [expr {$core_x0 + 12.0}] $core_x0] $core_y0 $strip_top \
  {^u_refill\.(stage1_|u_stage1_gate)}
fence refill_stage2 [on_sites [expr {$core_x1 - 12.0}] $core_x0] $core_x1 $core_y0 $strip_top \
  {^u_refill\.(out_valid|out_data|out_ecc|u_stage2_gate)}

# ECO room
# A half-density blockage north of the grant logic keeps room for the
# starvation counter that is planned as an ECO on the loop (about 50 gates
# and 3 flops). It holds during global placement only. The detailed placer
# reads any blockage as a hole in the rows and would reject the tap cells
# under it, so the hook before detailed placement lifts it again. It used to
# stand between the halves, 20 by 30 um, and half 1's median register was
# then 15 um further from the center than half 0's.
set room [odb::dbBlockage_create $block \
  [expr {round(($center - 6.0) * $dbu)}] [expr {round(($strip_top - 12.0) * $dbu)}] \
  [expr {round(($center + 6.0) * $dbu)}] [expr {round(($strip_top - 2.0) * $dbu)}]]
$room setMaxDensity 50.0

# Pin slots
# North and south pins use M3 and M5, west and east pins M4 and M6. North
# and south slots are on every fourth track of M5 (0.192 um) and of M3
# (0.144 um).
proc vertical_slots {from to} {
  set slots {}
  for {set x [expr {0.012 + 0.192 * ceil(($from - 0.012) / 0.192)}]} {$x <= $to} \
      {set x [expr {$x + 0.192}]} {
    lappend slots [list [format %.3f $x] M5]
  }
  for {set x [expr {0.009 + 0.144 * ceil(($from - 0.009) / 0.144)}]} {$x <= $to} \
      {set x [expr {$x + 0.144}]} {
    lappend slots [list [format %.3f $x] M3]
  }
  return [lsort -real -index 0 $slots]
}

# Side-edge slots are on every third M4 track and every second M6 track, so
# that the 577 refill bits of each side fit the strip's height.
proc horizontal_slots {from to} {
  set slots {}
  for {set y [expr {0.012 + 0.144 * ceil(($from - 0.012) / 0.144)}]} {$y <= $to} \
      {set y [expr {$y + 0.144}]} {
    lappend slots [list [format %.3f $y] M4]
  }
  for {set y [expr {0.080 + 0.128 * ceil(($from - 0.080) / 0.128)}]} {$y <= $to} \
      {set y [expr {$y + 0.128}]} {
    lappend slots [list [format %.3f $y] M6]
  }
  return [lsort -real -index 0 $slots]
}

proc put_pin {name position layer edge} {
  set width [dict get {M3 0.018 M4 0.024 M5 0.024 M6 0.032} $layer]
  switch $edge {
    north {set location [list $position [expr {$::die_height - 0.1}]]}
    south {set location [list $position 0.1]}
    west {set location [list 0.1 $position]}
    east {set location [list [expr {$::die_width - 0.1}] $position]}
  }
  if {$edge eq "north" || $edge eq "south"} {
    set size [list $width 0.2]
  } else {
    set size [list 0.2 $width]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

# Spreads the names evenly over the slots that lie between from and to.
proc spread {names edge from to slots} {
  set usable {}
  foreach slot $slots {
    if {[lindex $slot 0] >= $from && [lindex $slot 0] <= $to} {
      lappend usable $slot
    }
  }
  if {[llength $names] > [llength $usable]} {
    error "$edge edge: [llength $names] pins for [llength $usable] slots"
  }
  set stride [expr {[llength $usable] / double([llength $names])}]
  set index 0
  foreach name $names {
    lassign [lindex $usable [expr {int($index * $stride)}]] position layer
    put_pin $name $position $layer $edge
    incr index
  }
}

proc bits {bus from count} {
  set names {}
  for {set i $from} {$i < $from + $count} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# North edge
# Every operand and writeback port drives or is driven by exactly one slice
# pin. The top pin goes on the die edge straight above it, on its layer, and
# the net is kept free of buffers.
set north_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(operand|writeback)_} $name]} {
    continue
  }
  set net [$bterm getNet]
  set slice_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "vrf_slice"} {
      lappend slice_pins $iterm
    }
  }
  if {[llength $slice_pins] != 1 || [llength [$net getITerms]] != 1} {
    error "$name should meet exactly one slice pin and nothing else"
  }
  set iterm [lindex $slice_pins 0]
  set box [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  put_pin $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$layer getName] north
  $net setDoNotTouch 1
  incr north_count
}
puts "north edge: $north_count pins over their slice pins"

# South edge
# The dispatch control pins of both halves and the wakeup pins sit at the
# center, under the select loop. Each half's payload and lane pins are
# centered under its payload macros.
set south_slots [vertical_slots 2.0 [expr {$::die_width - 2.0}]]
for {set half 0} {$half < 2} {incr half} {
  set names [list "dispatch_valid\[$half\]" "dispatch_ready\[$half\]"]
  lappend names {*}[bits dispatch_src_valid [expr {3 * $half}] 3]
  lappend names {*}[bits dispatch_src_preg [expr {18 * $half}] 18]
  lappend names {*}[bits dispatch_src_ready [expr {3 * $half}] 3]
  lappend names {*}[bits dispatch_egroup [expr {3 * $half}] 3]
  set side [expr {2 * $half - 1}]
  spread $names south [expr {$center + $side * 14.0 - 6.0}] [expr {$center + $side * 14.0 + 6.0}] \
    $south_slots

  set names [bits dispatch_payload [expr {92 * $half}] 92]
  lappend names "lane_valid\[$half\]" {*}[bits lane_payload [expr {92 * $half}] 92]
  set middle [lindex $half_center $half]
  spread $names south [expr {$middle - 30.0}] [expr {$middle + 30.0}] $south_slots
}

set names [list {*}[bits wakeup_valid 0 2] {*}[bits wakeup_preg 0 12] {*}[bits wakeup_egroup 0 6]]
lappend names core_clk core_rst_n scan_en scan_ring_en {*}[bits scan_in 0 6] {*}[bits scan_out 0 6]
spread $names south [expr {$center - 6.0}] [expr {$center + 6.0}] $south_slots

# West and east edges
# The refill bits run in the same order down both edges, so that each bit's
# two stages can be joined by a straight run along the strip. The ring pins
# sit at the top of the west edge, next to the ring node and the ring pins of
# u_slice0.
set refill_in [list refill_in_valid {*}[bits refill_in_data 0 512] {*}[bits refill_in_ecc 0 64]]
set refill_out [list refill_out_valid {*}[bits refill_out_data 0 512] {*}[bits refill_out_ecc 0 64]]
set side_slots [horizontal_slots 2.0 [expr {$strip_top - 4.0}]]
spread $refill_in west 2.0 [expr {$strip_top - 4.0}] $side_slots
spread $refill_out east 2.0 [expr {$strip_top - 4.0}] $side_slots

set ring_pins [list ring_clk ring_rst_n ring_in_data ring_in_shift ring_in_update ring_in_capture \
  ring_out_data]
spread $ring_pins west [expr {$strip_top - 3.0}] $strip_top [horizontal_slots \
  [expr {$strip_top - 3.0}] $strip_top]
