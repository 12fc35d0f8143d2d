# After the tree: the macro clock pins are fed from the clock root, the SDC
# is read again with the clocks propagated (port budgets follow the clock
# arrival), then setup and hold are repaired.

set block [ord::get_db_block]
set macro_clock [$block findNet macro_clock]
if {$macro_clock != "NULL"} {
  set root [[$block findBTerm core_clk] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$macro_clock getITerms] {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [$box yMin]
    incr count
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] macro_clock_driver]
  [$driver findITerm A] connect $root
  [$driver findITerm Y] connect $macro_clock
  $driver setLocation [expr {$x / $count}] [expr {$y / $count}]
  $driver setPlacementStatus PLACED
  utl::info FLW 912 "macro clocks: $count pins on the root through [$driver getName]"
}

set ::clock_tree_built 1
source $::env(SKIVE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
