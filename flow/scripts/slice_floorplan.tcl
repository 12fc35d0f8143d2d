# vrf_slice floorplan: bank macro row and pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bank macros
# Each bank pair faces itself across an 8 um channel. The low-lane macro is
# rotated (R180) so that its pins face east, and the high-lane macro is
# mirrored (MX) so that its pins face west. Both end up upside down, which
# puts the read data pins at the top of the channel, next to the crossbar,
# and the enables and clocks at the bottom, next to the grant registers.
# place_macro moves each macro by up to one track so that its M4 pins land
# on M4 tracks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 bank macros, found [llength $banks]"
}

set macro_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set channel 8.0
set pair_gap 1.04
set pair_width [expr {2 * $macro_width + $channel}]
set row_x [expr {($die_width - 4 * $pair_width - 3 * $pair_gap) / 2.0}]
# The strip under the macro row holds the grant registers and each bank
# pair's write data steering, 20 rows.
set row_y 7.56

set channel_center {}
for {set bank 0} {$bank < 4} {incr bank} {
  set pair_x [expr {$row_x + $bank * ($pair_width + $pair_gap)}]
  lappend channel_center [expr {$pair_x + $macro_width + $channel / 2.0}]
  dict set macro_x $bank low $pair_x
  dict set macro_x $bank high [expr {$pair_x + $macro_width + $channel}]
}

foreach inst $banks {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank_pair\.u_(low|high)\.} $name -> bank half]} {
    error "bank macro $name is outside the bank pairs"
  }
  set orient [expr {$half eq "low" ? "R180" : "MX"}]
  place_macro -macro_name $name -location [list [dict get $macro_x $bank $half] $row_y] \
    -orientation $orient
  $inst setPlacementStatus FIRM
}

# Pin slots
# Pins alternate between M3 and M5 tracks along the north and south edges,
# on every fourth track (M3 tracks are 0.036 um apart from 0.009, M5 tracks
# 0.048 um apart from 0.012). M5 slots under the supply straps, which are the
# slice's own supply pins, are dropped.
# ORFS sources this file inside a procedure, so what the procedures below
# share is kept in global variables.
set core [$block getCoreArea]
set ::die_height $die_height
set ::strap_pitch $::env(SLICE_STRAP_PITCH)
set ::strap_start [expr {[$core xMin] / double($dbu) + $::env(SLICE_STRAP_OFFSET) - 0.1}]
set ::strap_span [expr {2 * $::env(SLICE_STRAP_WIDTH) + $::env(SLICE_STRAP_SPACING) + 0.2}]

proc under_strap {x} {
  set phase [expr {fmod($x - $::strap_start, $::strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_pitch}]
  }
  return [expr {$phase < $::strap_span}]
}

proc edge_slots {x_min x_max} {
  set slots {}
  for {set x [expr {0.012 + 0.192 * ceil(($x_min - 0.012) / 0.192)}]} {$x <= $x_max} \
      {set x [expr {$x + 0.192}]} {
    if {![under_strap $x]} {
      lappend slots [list [format %.3f $x] M5]
    }
  }
  for {set x [expr {0.009 + 0.144 * ceil(($x_min - 0.009) / 0.144)}]} {$x <= $x_max} \
      {set x [expr {$x + 0.144}]} {
    lappend slots [list [format %.3f $x] M3]
  }
  return [lsort -real -index 0 $slots]
}

proc put_pin {name slot edge} {
  lassign $slot x layer
  set width [expr {$layer eq "M5" ? 0.024 : 0.018}]
  set y [expr {$edge eq "north" ? $::die_height - 0.1 : 0.1}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $width 0.2] -force_to_die_boundary
}

# Places the names on consecutive free slots of the edge, centered on x.
proc put_group {names edge center} {
  upvar #0 ::free_slots($edge) slots
  set count [llength $names]
  set nearest 0
  set best 1e9
  for {set i 0} {$i < [llength $slots]} {incr i} {
    set distance [expr {abs([lindex $slots $i 0] - $center)}]
    if {$distance < $best} {
      set best $distance
      set nearest $i
    }
  }
  set first [expr {max(0, min($nearest - $count / 2, [llength $slots] - $count))}]
  set last [expr {$first + $count - 1}]
  foreach name $names slot [lrange $slots $first $last] {
    put_pin $name $slot $edge
  }
  set slots [lreplace $slots $first $last]
}

proc bits {bus from count} {
  set names {}
  for {set i $from} {$i < $from + $count} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

set ::free_slots(north) [edge_slots 2.0 [expr {$die_width - 2.0}]]
set ::free_slots(south) [edge_slots 1.2 [expr {$die_width - 1.2}]]

# North edge
# Operand outputs and writeback data are interleaved by bit, so that the
# cache slots and crossbar column of a bit can sit under its eight pins. The
# valids and writeback tags sit in the middle.
set north {}
for {set bit 0} {$bit < 128} {incr bit} {
  if {$bit == 64} {
    lappend north {*}[bits operand_valid 0 6] {*}[bits writeback_valid 0 2]
    lappend north {*}[bits writeback_preg 0 12] {*}[bits writeback_egroup 0 6]
  }
  for {set operand 0} {$operand < 6} {incr operand} {
    lappend north "operand_data\[[expr {$operand * 128 + $bit}]\]"
  }
  lappend north "writeback_data\[$bit\]" "writeback_data\[[expr {128 + $bit}]\]"
}
set slot_count [llength $::free_slots(north)]
if {[llength $north] > $slot_count} {
  error "north edge: [llength $north] pins for $slot_count slots"
}
set stride [expr {$slot_count / double([llength $north])}]
set index 0
foreach name $north {
  put_pin $name [lindex $::free_slots(north) [expr {int($index * $stride)}]] north
  incr index
}

# South edge
# Each bank pair's read valid and row come up under its own channel. The
# operand and fill grants sit in the middle, between the write steering of
# bank pairs 1 and 2, the ring at the west end and the core scan chain at the
# east end.
for {set bank 0} {$bank < 4} {incr bank} {
  put_group [list "grant_read_valid\[$bank\]" {*}[bits grant_read_row [expr {7 * $bank}] 7]] \
    south [lindex $channel_center $bank]
}

set middle [expr {$die_width / 2.0}]
put_group core_clk south $middle
put_group [list {*}[bits grant_operand_valid 0 6] {*}[bits grant_operand_select 0 30]] \
  south [expr {$middle - 3.0}]
put_group [list {*}[bits grant_fill_valid 0 2] {*}[bits grant_fill_slot 0 8] \
  {*}[bits grant_fill_bank 0 4] grant_status_clear core_rst_n] south [expr {$middle + 3.0}]
put_group [list ring_clk ring_rst_n ring_in_shift ring_in_capture ring_in_data ring_out_data \
  scan_ring_en {scan_in[1]} {scan_out[1]}] south 3.0
put_group [list scan_en {scan_in[0]} {scan_out[0]}] south [expr {$die_width - 3.0}]
