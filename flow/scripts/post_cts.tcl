# After the tree: the macro clock pins are fed from the clock root (slice) or
# join the tree with the slices' trunk (top), the SDC
# is read again with the clocks propagated (port budgets follow the clock
# arrival), then setup and hold are repaired.

set block [ord::get_db_block]
set macro_clock [$block findNet macro_clock]
if {$macro_clock != "NULL"} {
  # One strong buffer beside each macro's clock pins, fed from the first
  # level of the tree: the macros are then clocked ahead of the registers'
  # leaves, and no long wire hangs on one driver.
  set trunk [[[$block findInst clkbuf_0_core_clk] findITerm Y] getNet]
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set macros {}
  foreach iterm [$macro_clock getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $macros $inst] < 0} {
      lappend macros $inst
    }
  }
  set index 0
  foreach inst $macros {
    set pin_box [[$inst findITerm rclk] getBBox]
    set driver [odb::dbInst_create $block $buffer_master "macro_clock_driver_$index"]
    set leaf [odb::dbNet_create $block "macro_clock_$index"]
    $leaf setSigType CLOCK
    [$driver findITerm A] connect $trunk
    [$driver findITerm Y] connect $leaf
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $leaf
    }
    $driver setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $driver setPlacementStatus PLACED
    # In the slice the buffer stands in its bank pair's channel fence.
    if {[regexp {g_bank\?\[(\d)\?\]} [$inst getName] -> bank]} {
      set group [$block findGroup "bank${bank}_channel"]
      if {$group != "NULL"} {
        $group addInst $driver
      }
    }
    incr index
  }
  odb::dbNet_destroy $macro_clock
  utl::info FLW 912 "macro clocks: $index macros fed from [$trunk getName]"
}

if {[info exists ::skive_gate_points]} {
  move_entry_gates $block $::skive_gate_points
}

if {[$block findNet slice_clock] != "NULL"} {
  source $::env(FLOW_SCRIPTS)/top_clock_trunk.tcl
}

# Long port nets
# An input buffer whose net spans more than SKIVE_LONG_PORT_NET um gets the
# strongest buffer of the kit, because the repairs judge its slew on
# placement estimates and global routing puts such nets partly on M2 and M3.
if {[info exists ::env(SKIVE_LONG_PORT_NET)]} {
  set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set long_limit [expr {round($::env(SKIVE_LONG_PORT_NET) * [$block getDbUnitsPerMicron])}]
  set strengthened 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] == "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {![string match "input*" [$buffer getName]]} {
        continue
      }
      set net [[$buffer findITerm Y] getNet]
      if {$net == "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] > $long_limit} {
        $buffer swapMaster $strong_buffer
        incr strengthened
      }
    }
  }
  utl::info FLW 919 "long port nets: $strengthened input buffers swapped for [$strong_buffer getName]"
}

set ::clock_tree_built 1
source $::env(SKIVE_SDC)
estimate_parasitics -placement

# The platform's *xp* pattern also bars the kit's delay cells. At the top,
# where 577 refill inputs and the payload macros' 50 ps hold need delay,
# buffers alone came to about 5,000 in tight clusters that overflowed
# global routing, and the slice needed about 1,780 for its pins and scan
# inputs, so both levels free the delay cells for hold repair.
if {[info exists ::env(SKIVE_HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

if {[info exists ::env(SKIVE_CTS_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(SKIVE_CTS_SETUP_MARGIN)
}
repair_timing_helper
unset -nocomplain ::env(SETUP_SLACK_MARGIN)

# Hold buffers in front of the slice's macros join their channel fence, or
# the legalizer would push them out of the channel.
if {[$block findGroup bank0_channel] != "NULL"} {
  source $::env(FLOW_SCRIPTS)/channel_groups.tcl
  set joined 0
  for {set bank 0} {$bank < 4} {incr bank} {
    incr joined [join_channel_group $block $bank]
  }
  utl::info FLW 915 "channel fences: $joined repair buffers joined"
}

detailed_placement
check_placement -verbose
