# jalori_rtb, functional mode: the spare flops (read after jalori_rtb_func.sdc)

# The spare groups' clock gates have their enable tied low and their test
# enable on scan_en, which is 0 here, so the spare flops keep their reset
# value 0 in operation. Their outputs reach only the next flop's scan input.
set_case_analysis 0 [get_pins spare_*_flop*/Q]
