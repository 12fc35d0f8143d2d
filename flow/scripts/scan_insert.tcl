# Scan insertion after the floorplan: swap every flop for its scan twin, place
# roughly, and stitch one chain per clock by location.
#
# The flow's own scan_replace does not serve ASAP7, and dbInst swapMaster
# refuses a master with more pins, so each flop is rebuilt under its own name.
# SDFH has the same clock, data and inverted output as DFFHQN, so the chains
# invert at every stage.

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_net_of {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  if {$bterm == "NULL"} {
    utl::error FLW 901 "scan port $bterm_name is missing"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${bterm_name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Swap
# Each clock has its own scan enable, so that the tester times it against
# that clock and no enable path crosses between the two.
set enable_of_clock [dict create \
  core_clk [scan_net_of $block scan_en] \
  ring_clk [scan_net_of $block scan_ring_en]]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {$group != "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $enable_of_clock $port]} {
    utl::error FLW 908 "scan: $name is clocked from '$port', not a known clock port"
  }
  [$inst findITerm SE] connect [dict get $enable_of_clock $port]
  incr swapped
}
utl::info FLW 902 "scan: $swapped flops swapped for scan flops"

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DLL* $master_name] || [string match DHL* $master_name]} {
    utl::error FLW 903 "scan: [$inst getName] ($master_name) has no scan twin"
  }
}

# Rough placement, so that the chains can follow location
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Chains: one per clock domain, in bands of 10 um, serpentine
set chain_of_clock [dict create core_clk 0 ring_clk 1]
set members [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_of_clock $port]} {
    utl::error FLW 904 "scan: [$inst getName] is clocked from '$port', not a known clock port"
  }
  set chain [dict get $chain_of_clock $port]
  set location [$inst getLocation]
  set band [expr {int([lindex $location 1] / 10000)}]
  set x [lindex $location 0]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  # A fenced group, such as a slice's pin channel, is stitched as one
  # segment along its height after the bands, so that no link crosses a
  # macro between two channels more than once.
  set group [$inst getGroup]
  if {$group != "NULL"} {
    set band [expr {1000 + [lsearch -exact [lsort [lmap g [$block getGroups] {$g getName}]] [$group getName]]}]
    set x [lindex $location 1]
  }
  dict lappend members $chain [list $band $x $inst]
}

foreach chain [dict keys $members] {
  set ordered [lsort -integer -index 1 [dict get $members $chain]]
  # lsort is a merge sort, so the band order keeps the x order inside a band
  set ordered [lsort -integer -index 0 $ordered]
  set flops {}
  foreach entry $ordered {
    lappend flops [lindex $entry 2]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 905 "scan: chain $chain has no flops"
  }

  # A chain must not end on a synchronizer's first stage.
  set last [lindex $flops end]
  if {[string match *stage1* [$last getName]] && [llength $flops] > 1} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }

  # Where scan_in feeds a slice, the top's flops follow the last slice, so
  # that every slice scan input keeps its driver from synthesis and the
  # netlists stay equivalent there.
  set chain_in [scan_net_of $block "scan_in\[$chain\]"]
  set feeds_slice 0
  foreach iterm [$chain_in getITerms] {
    if {[$iterm isInputSignal]} {
      set feeds_slice 1
    }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$feeds_slice} {
    if {$old_net == "NULL"} {
      utl::error FLW 907 "scan: scan_out\[$chain\] is not driven by a slice"
    }
    set previous $old_net
  } else {
    set previous $chain_in
  }

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop QN]
  }

  $out_port disconnect
  $out_port connect $previous
  if {!$feeds_slice && $old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 906 "scan: chain $chain stitched through [llength $flops] flops"
}
