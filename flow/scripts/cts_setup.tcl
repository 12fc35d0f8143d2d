# The platform estimates clock wires at 51 ohm/um, as on a thin layer. The
# tree is routed on the upper layers, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# At the top, the tree builder put the slices and the 38 clock gates on one
# tree balanced at their pins. The slices add about 350 ps of their own
# insertion and the gates only their branches, so every gated register came
# 230 ps before the rest. Without the slices and the payload macros, the gated
# and ungated registers come within about 50 ps of each other. Both are held
# off the tree here and joined to it after (top_clock_trunk.tcl).
if {[info exists ::env(SKIVE_SLICE_CLOCK)]} {
  set block [ord::get_db_block]
  set slice_clock [odb::dbNet_create $block slice_clock]
  $slice_clock setSigType CLOCK
  set payload_clock [odb::dbNet_create $block payload_clock]
  $payload_clock setSigType CLOCK
  set held 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "vrf_slice"} {
      set iterm [$inst findITerm core_clk]
      $iterm disconnect
      $iterm connect $slice_clock
      incr held
    } elseif {[string match fakeregfile_* $master]} {
      foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $payload_clock
        incr held
      }
    }
  }
  utl::info FLW 920 "slice and macro clocks: $held clock pins held off the tree"
  source $::env(FLOW_SCRIPTS)/top_gate_spread.tcl
  set ::skive_gate_points [entry_gate_points $block]
  return
}

# The slice's bank macros need 55 ps of hold on about 150 inputs each, while
# their read data has hundreds of picoseconds to spare. Their clock pins are
# taken off the tree here and fed from the root after it (post_cts.tcl), so
# that they are clocked ahead of the registers that drive them.
if {![info exists ::env(SKIVE_EARLY_MACRO_CLOCK)]} {
  return
}
set block [ord::get_db_block]
set macro_clock [odb::dbNet_create $block macro_clock]
$macro_clock setSigType CLOCK
set moved 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $macro_clock
    incr moved
  }
}
utl::info FLW 911 "macro clocks: $moved clock pins held off the tree"
