# Port budgets count from the built tree, so read the constraints again before repair
set ::clock_tree_built 1
read_sdc $::env(JALORI_FLOW_SDC)
source $::env(JALORI_ROOT)/flow/clock_tuning.tcl
source $::env(JALORI_ROOT)/flow/clock_leaves.tcl
source $::env(JALORI_ROOT)/flow/clock_resize.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
# Legalization moves the chain and leaf buffers: measure the two trees again
source $::env(JALORI_ROOT)/flow/clock_balance.tcl
