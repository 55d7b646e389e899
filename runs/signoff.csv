name,figure,value
aiu_chan,bench_bypass_cycles,14.74
aiu_chan,bench_cycles,2646
aiu_chan,bench_idle_command_cycles,11
aiu_chan,bench_throughput_gbps,187.6
aiu_chan,bench_uniform_gbps,178.9
aiu_chan,bench_window_end_ns,1373.7
aiu_chan,bench_window_start_ns,707
aiu_chan,cell_area_um2,7682.09
aiu_chan,core_area_um2,15395.8
aiu_chan,die_area_um2,15983.7
aiu_chan,excepted_endpoints,5456
aiu_chan,exceptions,18
aiu_chan,hold_slack_ns,-0.006725
aiu_chan,max_delays_ns,0.66667
aiu_chan,period_ns,0.66667
aiu_chan,power_mw,152.515
aiu_chan,setup_slack_ns,0.003896
aiu_chan,synth_cells,34660
aiu_chan,timed_endpoints,46206
aiu_chan,wire_length_um,349624
