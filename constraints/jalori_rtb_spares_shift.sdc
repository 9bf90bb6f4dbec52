# jalori_rtb, shift mode: the spare flops (read after jalori_rtb_shift.sdc)

# In shift, scan_en opens every clock gate through its test enable. The kit's
# Liberty gives the gate's output only as a state function, and the timer then
# takes a gate whose enable is a tie-low cell as closed whatever its test
# enable, which would leave the spare flops' shift paths untimed. Holding the
# spare gates' enable pins at 1 passes the clock as the test enable does.
set_case_analysis 1 [get_pins spare_*_gate0/GATE]
