# Flat timing of skive_vrf with its four routed slices, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

proc stop {message} {
  puts "flat_timing: FAIL ($::mode $::corner: $message)"
  exit 1
}

proc input_file {path} {
  if {![file readable $path]} { stop "missing $path" }
  return $path
}

proc ns {time} {
  return [format %.4f [expr {[sta::time_ui_sta $time] * 1e9}]]
}

set figures {}
proc figure {key value} {
  lappend ::figures "$key $value"
  puts "$key $value"
}

# With SKIVE_FLOW set, the functional SDC leaves scan_en free, as the flow needs.
if {[info exists ::env(SKIVE_FLOW)]} { stop "SKIVE_FLOW is set, so scan_en would be left free" }
if {$mode ni {func shift} || $corner ni {slow fast}} { stop "unknown mode or corner" }

# Libraries
# Warning 1212 (timing group from an output port) is suppressed as in the flow.
sta::suppress_msg 1212
set liberty_files $::env(FLAT_LIBERTY)
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsearch -all -glob $liberty_files */asap7sc7p5t_${group}_${vt}_${process}_nldm_*]
    if {[llength $found] != 1} { stop "[llength $found] Liberty files for $group $vt $process" }
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  if {[lsearch -glob $liberty_files */$macro.lib] < 0} { stop "no Liberty file for $macro" }
}
foreach path $liberty_files {
  read_liberty [input_file $path]
}

# Netlists
read_verilog [input_file $::env(FLAT_SLICE_NETLIST)]
read_verilog [input_file $::env(FLAT_TOP_NETLIST)]
link_design -no_black_boxes skive_vrf
if {![sta::network_is_linked]} { stop "skive_vrf did not link, see the warnings in sta.log" }

set placed {}
foreach cell [get_cells -quiet -filter "ref_name == vrf_slice" *] {
  lappend placed [get_full_name $cell]
}
set placed [lsort $placed]
if {$placed ne $slices} { stop "vrf_slice instances are {$placed}, not {$slices}" }
foreach slice $slices {
  set cell [get_cells $slice]
  set children [llength [get_cells -quiet $slice/*]]
  if {![get_property $cell is_hierarchical] || $children == 0} { stop "$slice has no netlist" }
  puts "$slice: $children cells"
}

# Parasitics
# Before any SPEF is read, every driver counts as unannotated, which gives the
# number of drivers. The top's SPEF must come first, because reading it
# replaces the networks of the nets that cross into the slices.
report_parasitic_annotation > $out/drivers.rpt
if {![regexp {Found (\d+) unannotated drivers} [read [open $out/drivers.rpt]] -> drivers]} {
  stop "no driver count in drivers.rpt"
}

read_spef [input_file $::env(FLAT_TOP_SPEF)]
foreach slice $slices {
  read_spef -path $slice [input_file $::env(FLAT_SLICE_SPEF)]
}

# A driver without a net or loads needs no parasitics. Every other driver
# must be annotated out to each of its loads.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set section ""
set sections 0
set unloaded 0
set missing {}
set partial {}
foreach line [split [read [open $out/annotation.rpt]] \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section missing
    incr sections
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    incr sections
  } elseif {$section eq "missing" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { stop "unannotated driver $name not found in the netlist" }
    if {[llength [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all]] > 1} {
      lappend missing $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
if {$sections != 2} { stop "annotation.rpt could not be read" }
set annotated [expr {$drivers - $unloaded - [llength $missing] - [llength $partial]}]
figure spef_drivers_${mode}_${corner} $drivers
figure spef_unloaded_drivers_${mode}_${corner} $unloaded
figure spef_annotated_pct_${mode}_${corner} \
  [format %.3f [expr {100.0 * $annotated / ($drivers - $unloaded)}]]
if {[llength $missing] || [llength $partial]} {
  stop "[llength $missing] loaded drivers unannotated and [llength $partial] partly, see annotation.rpt"
}

# Constraints
set ::clock_tree_built 1
source [input_file $::env(FLAT_SDC)]

# Slice internals
# The top's SDC sees each slice through its Liberty view, so the slice's own
# exceptions on its insides are missing here. They are repeated as in
# constraints/vrf_slice_*.sdc: the bank macros' doubled derate, and the bound
# on the collision bit's crossing into the ring node's synchronizer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

foreach path $::env(FLAT_EXTRA_SDC) {
  source [input_file $path]
}

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { stop "[get_name $clock] is not propagated" }
}

# at_mean_arrival falls back to the ideal clock edge when it finds no
# registers, which would move every port budget without a word.
foreach clock {core_clk ring_clk} {
  if {![llength [array names ::clock_arrival::chosen $clock,*]]} {
    stop "the SDC found no mean arrival of $clock"
  }
}

if {![check_setup -verbose > $out/check_setup.rpt]} {
  stop "check_setup is not clean, see check_setup.rpt"
}

# Setup and hold
set report_options {-format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { stop "no $check paths" }
  set slack($check) [ns [get_property [lindex $ends 0] slack]]
  figure ${check}_slack_${mode}_${corner}_ns $slack($check)
  report_checks -path_delay $delay -sort_by_slack {*}$report_options > $out/$check.rpt
}

# Scan enables
# In the shift mode both enables are free. scan_en ends at the SE pins of the
# core_clk scan flops and at the clock gates, scan_ring_en at the SE pins of
# the ring_clk scan flops, slices included.
if {$mode eq "shift"} {
  foreach enable {scan_en scan_ring_en} {
    set port [get_ports $enable]
    set ends [get_fanout -from $port -endpoints_only -flat]
    if {![llength $ends]} { stop "$enable reaches no endpoint" }
    figure ${enable}_endpoints_${corner} [llength $ends]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} { stop "no $check paths from $enable" }
      set slack(${enable}_$check) [ns [get_property [lindex $paths 0] slack]]
      figure ${enable}_${check}_slack_${corner}_ns $slack(${enable}_$check)
      report_checks -from $port -path_delay $delay {*}$report_options > $out/${enable}_$check.rpt
    }
  }
}

# Select loop
# Registers of the queue halves, the age matrix, the cache tags and the
# select and grant logic, named by their RTL instance after flat synthesis.
if {$mode eq "func" && $corner eq "slow"} {
  set loop {}
  set candidates [all_registers -cells]
  foreach prefix {u_issue0 u_issue1 u_age u_tags u_select} {
    set registers {}
    foreach cell $candidates {
      if {[string match $prefix.* [get_full_name $cell]]} { lappend registers $cell }
    }
    if {![llength $registers]} { stop "no registers named $prefix.*" }
    puts "$prefix: [llength $registers] registers"
    lappend loop {*}$registers
  }
  set ends [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { stop "no select loop paths" }
  figure loop_setup_slack_slow_ns [ns [get_property [lindex $ends 0] slack]]
  report_checks -from $loop -to $loop -path_delay max {*}$report_options > $out/loop_setup.rpt
}

# Clock insertion and skew
# Each register's insertion is the mean of its early and late arrival of the
# rising core_clk edge. The SRAMs are kept apart from the flip-flops.
if {$mode eq "func"} {
  foreach group {top slice macro} { set insertion($group) {} }
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      stop "no core_clk arrival at [get_full_name $pin]"
    }
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set group macro
    } elseif {[string match u_slice?/* [get_full_name $pin]]} {
      set group slice
    } else {
      set group top
    }
    lappend insertion($group) [expr {($late + $early) / 2}]
  }
  set insertion(all) [concat $insertion(top) $insertion(slice)]
  foreach {group key} {all core_clk top core_clk_top slice core_clk_slice macro core_clk_macro} {
    set times $insertion($group)
    if {![llength $times]} { stop "no $group registers on core_clk" }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    figure ${key}_registers_$corner [llength $times]
    figure ${key}_insertion_min_${corner}_ns [ns $least]
    figure ${key}_insertion_mean_${corner}_ns [ns [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    figure ${key}_insertion_max_${corner}_ns [ns $most]
    figure ${key}_skew_${corner}_ns [ns [expr {$most - $least}]]
  }
  report_clock_latency -clocks core_clk -digits 1 > $out/clock.rpt
  # report_clock_skew of this sta fails with -clocks, so it covers both clocks.
  report_clock_skew -setup -digits 1 >> $out/clock.rpt
  report_clock_skew -hold -digits 1 >> $out/clock.rpt
}

set stream [open $out/figures.txt.part w]
puts $stream [join $figures \n]
close $stream
file rename -force $out/figures.txt.part $out/figures.txt

# Verdict
set violations {}
foreach check {setup hold scan_en_setup scan_en_hold scan_ring_en_setup scan_ring_en_hold} {
  if {[info exists slack($check)] && $slack($check) < 0} {
    lappend violations "[string map {_ { }} $check] slack $slack($check) ns"
  }
}
if {[llength $violations]} { stop [join $violations ", "] }
puts "flat_timing: PASS ($mode $corner)"
