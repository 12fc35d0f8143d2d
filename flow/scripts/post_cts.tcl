# After the tree: port budgets follow the clock arrival, so the SDC is read
# again with the clocks propagated, then setup and hold are repaired.

set ::clock_tree_built 1
source $::env(SKIVE_SDC)
estimate_parasitics -placement

# Each SRAM macro needs 55 ps of hold on about 150 inputs, and its read data
# has hundreds of picoseconds to spare. So the macro clock pins are moved a
# few buffers further down the tree than the registers that feed them, in
# place of thousands of hold buffers on the data pins.
set stages [expr {[info exists ::env(MACRO_CLOCK_STAGES)] ? $::env(MACRO_CLOCK_STAGES) : 0}]
set block [ord::get_db_block]
set delayed 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach pin {rclk wclk} {
    lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
  }
  set box [[$inst findITerm rclk] getBBox]
  set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -location $location \
      -buffer_name "macro_clock_delay_${delayed}_${stage}" -net_name "macro_clock_${delayed}_${stage}"
  }
  incr delayed
}
utl::info FLW 910 "macro clocks: $delayed macros, $stages delay buffers each"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
