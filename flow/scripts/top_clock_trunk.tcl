# Top clock after the tree: the payload macros join the register tree, the
# slices get a trunk of their own from the clock port, and the two are
# balanced so that the slices' registers and the top's see the same mean
# arrival at the slow corner.

set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Clock buffers that drive registers of the ungated tree, found from the port
# down through the buffers. The gated branches are left out, since a macro
# there would stop with its gate.
proc ungated_leaf_buffers {net} {
  set leaves {}
  set driver ""
  set is_leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $inst
      continue
    }
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {$output != "NULL" && [$output getNet] == "NULL"} {
      # a dummy load of the tree builder
      continue
    }
    if {[string match BUF* $master]} {
      lappend leaves {*}[ungated_leaf_buffers [$output getNet]]
    } elseif {![string match ICG* $master]} {
      set is_leaf 1
    }
  }
  if {$is_leaf && $driver ne ""} {
    lappend leaves $driver
  }
  return $leaves
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One clock buffer, placed at x y (database units), from net input.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Payload macros
# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the input of the nearest leaf buffer of the tree builder that drives
# registers, so the macro is clocked near the registers that write it and
# read it. Hung on a leaf's output instead, each pair 22 to 37 um away shared
# one long wire, which the repair buffered, and the macros were clocked
# 190 ps after the registers at FF. Buffers that the repair put on the tree's
# wires are not taken: fed from one behind a leaf, half 0's pair was still
# clocked 151 ps late, and the hold repair padded its write data with about
# 1,600 buffers.
set leaves [lsort -unique [ungated_leaf_buffers $port_net]]
set payload_clock [$block findNet payload_clock]
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macros {}
foreach iterm [$payload_clock getITerms] {
  lappend macros [$iterm getInst]
}
set index 0
foreach inst [lsort -unique $macros] {
  lassign [center [[$inst findITerm rclk] getBBox]] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    if {![string match clkbuf* [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "payload clock: no leaf buffer of the tree builder drives registers"
  }
  set source_net [[$best findITerm A] getNet]
  set macro_net [clock_buffer payload_clock_driver_$index $driver_master $x $y $source_net]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $macro_net
  }
  utl::info FLW 921 "payload clock: [$inst getName] from the input of [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr index
}
odb::dbNet_destroy $payload_clock

# Slice trunk
# A root buffer at the port, a buffered line to a branch point under each
# pair of slices, and a buffered line from there to each slice's clock pin,
# so that all four paths match. The lines have a buffer every 35 um or less:
# an unbuffered 170 um run on M5 took 175 ps at both corners, against a
# tree whose buffers speed up at the fast corner, and left the slices 113 ps
# late there.
proc clock_line {name master from to input} {
  set pitch [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / (35.0 * $pitch))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set net [clock_buffer ${name}_$index $master $x $y $net]
  }
  return $net
}

set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set slice_clock [$block findNet slice_clock]
set slices {}
foreach iterm [$slice_clock getITerms] {
  set inst [$iterm getInst]
  lassign [center [$iterm getBBox]] x y
  lappend slices [list $x $y $inst]
}
set slices [lsort -integer -index 0 $slices]
set pitch [$block getDbUnitsPerMicron]
set branch_y [expr {[lindex [lindex $slices 0] 1] - 6 * $pitch}]
lassign [center [[$block findBTerm core_clk] getBBox]] port_x port_y
set root [list $port_x [expr {$port_y + 2 * $pitch}]]

set trunk_net [clock_buffer slice_clock_root $trunk_master {*}$root $port_net]
for {set pair 0} {$pair < [llength $slices] / 2} {incr pair} {
  set west [lindex $slices [expr {2 * $pair}]]
  set east [lindex $slices [expr {2 * $pair + 1}]]
  set branch [list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] $branch_y]
  set branch_net [clock_line slice_clock_pair$pair $repeater_master $root $branch $trunk_net]
  foreach slice [list $west $east] {
    lassign $slice x y inst
    set leaf [list $x [expr {$y - 3 * $pitch}]]
    set leaf_net [clock_line slice_clock_[$inst getName] $repeater_master $branch $leaf $branch_net]
    set iterm [$inst findITerm core_clk]
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
odb::dbNet_destroy $slice_clock

# Balance
# The slices' own mean register latency comes with their timing views. The
# side that arrives early gets buffers at its root, one at a time, until the
# two means are within half a buffer's delay.
set latency_file $::env(SKIVE_SLICE_LATENCY)
set handle [open $latency_file]
set slice_latency [lindex [read $handle] 1]
close $handle

proc slice_arrival {block} {
  sta::worst_slack_cmd max
  set times {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vrf_slice"} {
      continue
    }
    set pin [get_pins [$inst getName]/core_clk]
    set vertex [lindex [$pin vertices] 0]
    lappend times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# The SDC is read once, after this step, since its port delays refer to
# registers that can't be replaced later in the session. Here the clocks are
# only propagated.
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

set added 0
for {set step 0} {$step < 40} {incr step} {
  set top_mean [mean_clock_arrival core_clk slow]
  set slice_mean [expr {[slice_arrival $block] + $slice_latency}]
  set offset [expr {$slice_mean - $top_mean}]
  utl::info FLW 922 [format "clock balance: top registers %.1f ps, slice registers %.1f ps" $top_mean $slice_mean]
  if {$step > 0 && (abs($offset) <= $last_step / 2 || $offset * $first_offset < 0)} {
    break
  }
  if {$step == 0} {
    set first_offset $offset
  }
  # The early side's root is the net that its first buffer hangs on.
  if {$offset > 0} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ne "slice_clock_root"} {
        lappend loads $iterm
      }
    }
  } else {
    set loads [list [[$block findInst slice_clock_root] findITerm A]]
  }
  set delay_net [clock_buffer clock_balance_$added $delay_master $port_x [expr {$port_y + (4 + $added) * $pitch}] $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  incr added
  estimate_parasitics -placement
  set last_offset $offset
  set after [expr {[slice_arrival $block] + $slice_latency - [mean_clock_arrival core_clk slow]}]
  set last_step [expr {abs($last_offset - $after)}]
}
utl::info FLW 923 "clock balance: $added buffers, slices [format %.1f $offset] ps from the top's mean"

# The fast corner is balanced only as far as the two sides scale alike.
set fast_file [string map {_slow. _fast.} $latency_file]
if {[file exists $fast_file]} {
  set handle [open $fast_file]
  set fast_latency [lindex [read $handle] 1]
  close $handle
  set fast_slices 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vrf_slice"} {
      set vertex [lindex [[get_pins [$inst getName]/core_clk] vertices] 0]
      set fast_slices [expr {$fast_slices + [dict get [::clock_arrival::at_vertex $vertex rise] core_clk fast]}]
    }
  }
  set fast_slices [expr {[sta::time_sta_ui [expr {$fast_slices / 4}]] + $fast_latency}]
  utl::info FLW 924 [format "clock balance at the fast corner: top registers %.1f ps, slice registers %.1f ps" [mean_clock_arrival core_clk fast] $fast_slices]
}
