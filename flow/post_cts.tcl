# Port budgets count from the built tree, so read the constraints again before repair
set ::clock_tree_built 1
read_sdc $::env(JALORI_FLOW_SDC)
# The gates are balanced on the split and resized leaves, and the SRAM taps
# and the cfg_clk chain are chosen on the balanced tree
source $::env(JALORI_ROOT)/flow/clock_common.tcl
source $::env(JALORI_ROOT)/flow/clock_spares.tcl
source $::env(JALORI_ROOT)/flow/clock_leaves.tcl
source $::env(JALORI_ROOT)/flow/clock_resize.tcl
source $::env(JALORI_ROOT)/flow/clock_gates.tcl
source $::env(JALORI_ROOT)/flow/clock_tuning.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
# Legalization moves the chain and leaf buffers: measure the two trees again
source $::env(JALORI_ROOT)/flow/clock_balance.tcl
