name,figure,value
jalori_rtb,bench_cycles,7470
jalori_rtb,bench_cycles_per_point,8
jalori_rtb,bench_latency_cycles,27
jalori_rtb,bench_sustained_end_ns,74055
jalori_rtb,bench_sustained_start_ns,41775
jalori_rtb,cell_area_um2,760780
jalori_rtb,core_area_um2,5.34043e+06
jalori_rtb,die_area_um2,5.63184e+06
jalori_rtb,excepted_endpoints,3852
jalori_rtb,exceptions,8
jalori_rtb,hold_slack_ns,-0.157663
jalori_rtb,latency_spread_cycles,0
jalori_rtb,max_delays_ns,25
jalori_rtb,period_ns,10
jalori_rtb,power_mw,82.1837
jalori_rtb,setup_slack_ns,-0.37017
jalori_rtb,synth_cells,43993
jalori_rtb,timed_endpoints,26516
jalori_rtb,wire_length_um,3.31587e+06
