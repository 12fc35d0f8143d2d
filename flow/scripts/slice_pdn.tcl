# vrf_slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and M5 straps
# The M5 straps are the slice's supply pins. The top lands its M6 straps on
# them, so they run the full core height, over the bank macros too.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SLICE_STRAP_WIDTH) \
  -spacing $::env(SLICE_STRAP_SPACING) -pitch $::env(SLICE_STRAP_PITCH) \
  -offset $::env(SLICE_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Bank macros
# Their supply pins are M4 bars across the whole macro, picked up by every
# M5 strap that crosses them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

# Channel-end straps
# The macro halos cut the rows inside each pin channel to about 6 um, so a
# channel row's rails reach only the M5 strap of their net that crosses the
# channel, often at one end. Where a rail's far end is more than 2 um from
# that strap, a minimum-width M3 strap over the full height joins the
# channel rows at that end to the full rows above and below the macro row.
# Each strap stands on an M3 track between the edge pin slots and at least
# 0.34 um from every M5 strap, because pdngen drops an M5 strap whose via
# stack another net's strap overlaps, without a warning.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set strap_width $::env(SLICE_STRAP_WIDTH)
set strap_pitch $::env(SLICE_STRAP_PITCH)
set vdd_start [expr {$core_x0 + $::env(SLICE_STRAP_OFFSET)}]
set vss_start [expr {$vdd_start + $strap_width + $::env(SLICE_STRAP_SPACING)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [list [expr {[[$inst getBBox] xMin] / double($dbu)}] \
      [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set banks [lsort -real -index 0 $banks]

proc near_strap {x start width pitch} {
  set k [expr {round(($x - $start) / $pitch)}]
  return [expr {$start + $k * $pitch + $width / 2.0}]
}

proc clear_of_straps {x starts width pitch} {
  foreach start $starts {
    foreach k {-1 0 1} {
      set strap [expr {$start + (floor(($x - $start) / $pitch) + $k) * $pitch}]
      if {$x > $strap - 0.34 && $x < $strap + $width + 0.34} {
        return 0
      }
    }
  }
  return 1
}

set channel_straps 0
set used {}
foreach {low high} $banks {
  set row_x0 [expr {[lindex $low 1] + 1.0}]
  set row_x1 [expr {[lindex $high 0] - 1.0}]
  foreach net {VDD VSS} start [list $vdd_start $vss_start] {
    set middle [expr {($row_x0 + $row_x1) / 2.0}]
    set strap [near_strap $middle $start $strap_width $strap_pitch]
    foreach end [list $row_x0 $row_x1] direction {1 -1} {
      if {abs($end - $strap) <= 2.0} {
        continue
      }
      # Nearest track inside the rows, two tracks off the pin slots, and
      # VSS one slot further in than VDD
      set track [expr {int(ceil(($end - 0.009) / 0.144)) * 4 + 2}]
      if {$direction < 0} {
        set track [expr {int(floor(($end - 0.009) / 0.144)) * 4 - 2}]
      }
      set x [expr {0.009 + 0.036 * $track}]
      if {$net eq "VSS"} {
        set x [expr {$x + $direction * 0.144}]
      }
      while {![clear_of_straps $x [list $vdd_start $vss_start] $strap_width $strap_pitch] ||
             [lsearch -real -sorted -bisect $used [expr {$x + 0.1}]] >= 0 &&
             abs([lindex $used [lsearch -real -sorted -bisect $used [expr {$x + 0.1}]]] - $x) < 0.1} {
        set x [expr {$x + $direction * 0.144}]
      }
      if {$x < $row_x0 || $x > $row_x1} {
        error [format "no track for a %s channel strap between %.3f and %.3f um" $net $row_x0 $row_x1]
      }
      set used [lsort -real [lappend used $x]]
      add_pdn_stripe -grid core -layer M3 -width 0.018 -nets $net \
        -offset [expr {$x - 0.009 - $core_x0}] -pitch $core_width -number_of_straps 1
      incr channel_straps
    }
  }
}
add_pdn_connect -grid core -layers {M2 M3}
utl::info FLW 917 "channel-end straps: $channel_straps on M3"
