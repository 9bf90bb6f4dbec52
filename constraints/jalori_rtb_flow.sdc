# jalori_rtb, implementation: functional mode with the test inputs free

source $::env(JALORI_ROOT)/constraints/jalori_rtb_func.sdc

# Placement and repair see the shift paths (SCD, the scan ports, the reset
# bypass) at the functional clocks as well. The sign-off modes hold these pins.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The tester settles scan_en and test_mode a whole shift cycle ahead, so they
# get 1 ns of the period. The rest is for the scan_en tree to 5,000 flops.
set_input_delay {*}$core_edge -max 1.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]
