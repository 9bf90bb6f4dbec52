# Port budgets count from the built tree, so read the constraints again before repair
set ::clock_tree_built 1
read_sdc $::env(JALORI_FLOW_SDC)
source $::env(JALORI_ROOT)/flow/clock_tuning.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
