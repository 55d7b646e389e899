name,figure,value
aiu_chan,bench_bypass_cycles,14.74
aiu_chan,bench_cycles,2618
aiu_chan,bench_idle_command_cycles,11
aiu_chan,bench_throughput_gbps,190.9
aiu_chan,bench_uniform_gbps,179.3
aiu_chan,bench_window_end_ns,1376.3
aiu_chan,bench_window_start_ns,709.7
aiu_chan,cell_area_um2,7900.99
aiu_chan,core_area_um2,15395.8
aiu_chan,die_area_um2,15983.7
aiu_chan,excepted_endpoints,1510
aiu_chan,exceptions,16
aiu_chan,hold_slack_ns,0.000625
aiu_chan,max_delays_ns,0.66667
aiu_chan,period_ns,0.66667
aiu_chan,power_mw,156.755
aiu_chan,setup_slack_ns,0.012017
aiu_chan,synth_cells,38948
aiu_chan,timed_endpoints,45730
aiu_chan,wire_length_um,464848
aiu_port,bench_bypass_cycles,14.74
aiu_port,bench_cycles,2618
aiu_port,bench_idle_command_cycles,11
aiu_port,bench_throughput_gbps,190.9
aiu_port,bench_uniform_gbps,179.3
aiu_port,bench_window_end_ns,1376.3
aiu_port,bench_window_start_ns,709.7
aiu_port,cell_area_um2,8826.35
aiu_port,core_area_um2,24267.7
aiu_port,die_area_um2,25001.6
aiu_port,excepted_endpoints,4
aiu_port,exceptions,8
aiu_port,hold_slack_ns,0.003844
aiu_port,max_delays_ns,0.66667
aiu_port,period_ns,0.66667
aiu_port,power_mw,66.8815
aiu_port,setup_slack_ns,0.01243
aiu_port,synth_cells,36545
aiu_port,timed_endpoints,66900
aiu_port,wire_length_um,534334
