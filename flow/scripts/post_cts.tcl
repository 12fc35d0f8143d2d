# After the tree: port budgets follow the clock arrival, so the SDC is read
# again with the clocks propagated, then setup and hold are repaired.

set ::clock_tree_built 1
source $::env(SKIVE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
