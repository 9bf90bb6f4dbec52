name,figure,value
jalori_rtb,bench_cycles,8358
jalori_rtb,bench_cycles_per_point,8
jalori_rtb,bench_latency_cycles,27
jalori_rtb,bench_sustained_end_ns,74055
jalori_rtb,bench_sustained_start_ns,41775
jalori_rtb,cell_area_um2,861169
jalori_rtb,core_area_um2,5.4227e+06
jalori_rtb,die_area_um2,5.71627e+06
jalori_rtb,die_aspect_ratio,1.60025
jalori_rtb,excepted_endpoints,4684
jalori_rtb,exceptions,10
jalori_rtb,hold_slack_ns,0.049494
jalori_rtb,latency_spread_cycles,0
jalori_rtb,max_delays_ns,25
jalori_rtb,period_ns,10
jalori_rtb,power_mw,62.268
jalori_rtb,setup_slack_ns,1.19945
jalori_rtb,synth_cells,42668
jalori_rtb,timed_endpoints,28063
jalori_rtb,wire_length_um,3.47991e+06
