# port budgets now count from the built tree, so read the constraints again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
