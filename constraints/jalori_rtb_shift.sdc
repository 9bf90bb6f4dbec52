# jalori_rtb, scan shift mode (tester clocks at 20 MHz)

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester may also deliver the two clock pins up to 100 ps apart, so paths
# between the clocks get 0.1 ns more on both checks.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 0.4
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 0.4
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 0.15

# Mode
# Shift mode: every scan flop takes SCD, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed and the tester drives the reset pins.
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and OCV
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {up_valid up_tag[*] up_sample[*]}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Scan chains: 0 to 5 on core_clk, 6 and 7 on cfg_clk. The tester gets
# 20 ns of the 50 ns period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set cfg_scan_in [get_ports {scan_in[6] scan_in[7]}]
set cfg_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 20.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$cfg_edge -max 20.0 $cfg_scan_in
set_input_delay {*}$cfg_edge -min 0.0 $cfg_scan_in
set_output_delay {*}$core_edge -max 20.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$cfg_edge -max 20.0 $cfg_scan_out
set_output_delay {*}$cfg_edge -min 0.0 $cfg_scan_out

# Functional ports keep their budgets, since the registers behind them toggle while shifting
set adc_ports [get_ports {adc_data[*] adc_strobe}]
set_input_delay {*}$core_edge -max 4.0 $adc_ports
set_input_delay {*}$core_edge -min 0.0 $adc_ports

set sequencer_ports [get_ports {seq_valid seq_tag[*] seq_x[*] seq_y[*] seq_z[*]}]
set_input_delay {*}$core_edge -max 4.5 $sequencer_ports
set_input_delay {*}$core_edge -min 0.0 $sequencer_ports

set uplink_ports [get_ports {up_valid up_tag[*] up_sample[*]}]
set_output_delay {*}$core_edge -max 5.0 $uplink_ports
set_output_delay {*}$core_edge -min 0.0 $uplink_ports

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_edge -max 8.0 $axi_inputs
set_input_delay {*}$cfg_edge -min 0.0 $axi_inputs
set_output_delay {*}$cfg_edge -max 8.0 $axi_outputs
set_output_delay {*}$cfg_edge -min 0.0 $axi_outputs

# Resets
# With the synchronizers bypassed, core_rst_n and cfg_rst_n clear every register
# of their domains directly, through a tree to 5,000 reset pins and into the
# register file's clock-gate enables. They stay asynchronous to the tester
# clocks, so the wire is bound to 20 ns, under half of the 50 ns shift period,
# which the tester leaves between a reset edge and the next shift edge.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {core_rst_n cfg_rst_n}]
# The tester releases the resets well away from any shift edge, so there is no
# removal check to meet.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
