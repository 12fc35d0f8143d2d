# Placed timing, cell counts and threshold-voltage mix of one level

source $::env(SCRIPTS_DIR)/load.tcl
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "3_place"}]
load_design $placed.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_summary.rpt
set out [open $report w]

# Cells by kind
set block [ord::get_db_block]
set counts [dict create logic 0 physical 0 macro 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } else {
    dict incr counts logic
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
    }
  }
}
set logic [dict get $counts logic]
puts $out "cells (no taps or fill): $logic"
puts $out "taps and endcaps: [dict get $counts physical]"
puts $out "macros: [dict get $counts macro]"
foreach vt {LVT RVT SLVT} {
  puts $out [format "%s: %d (%.1f%%)" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $logic}]]
}

# Utilization of the core left free by the macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $out [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2" \
  $core_area $macro_area $cell_area]
puts $out [format "standard-cell utilization: %.1f%%" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Setup at the slow corner
proc worst {args} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 \
    -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  return [format "%.1f ps" [get_property [lindex $ends 0] slack]]
}

set slow [sta::find_scene slow]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
set registers [concat [all_registers] $macros]
puts $out "\nslow corner setup:"
puts $out "  WNS [sta::format_time [sta::worst_slack_scene $slow max] 1] ps"
puts $out "  TNS [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] ps"
puts $out "  worst to core_clk: [worst -to [get_clocks core_clk]]"
puts $out "  worst to ring_clk: [worst -to [get_clocks ring_clk]]"
puts $out "  worst register to register: [worst -from $registers -to $registers]"
puts $out "  worst from a macro: [worst -from $macros]"

# Worst paths with their logic depth
proc path_lines {out ends} {
  foreach end $ends {
    set levels 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr levels
      }
    }
    puts $out [format "  %8.1f ps  %3d cells  %s -> %s" [get_property $end slack] $levels \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

puts $out "\nworst setup paths:"
path_lines $out [find_timing_paths -path_delay max -scenes slow -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
puts $out "\nworst setup paths between registers and macros:"
path_lines $out [find_timing_paths -path_delay max -scenes slow -from $registers \
  -to $registers -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
close $out

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/placed_paths.rpt
report_checks -path_delay max -scenes slow -from $registers -to $registers \
  -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS_DIR)/placed_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 \
  >> $::env(REPORTS_DIR)/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $::env(REPORTS_DIR)/placed_paths.rpt

puts [exec cat $report]
