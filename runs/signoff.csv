name,figure,value
lilyturf_fec,bench_bits_per_cycle,64
lilyturf_fec,bench_latency_cycles,1544
lilyturf_fec,bench_steady_end_ns,6661.15
lilyturf_fec,bench_steady_start_ns,1548.94
lilyturf_fec,cell_area_um2,31907.6
lilyturf_fec,core_area_um2,54912.2
lilyturf_fec,die_area_um2,57684.5
lilyturf_fec,excepted_endpoints,21374
lilyturf_fec,exceptions,8
lilyturf_fec,hold_slack_ns,-0.007102
lilyturf_fec,latency_spread_cycles,0
lilyturf_fec,max_delays_ns,0.909
lilyturf_fec,period_ns,0.909
lilyturf_fec,power_mw,138.125
lilyturf_fec,setup_slack_ns,-0.3008
lilyturf_fec,synth_cells,225922
lilyturf_fec,timed_endpoints,108335
lilyturf_fec,wire_length_um,1.87299e+06
r18,bench_bits_per_cycle,64
r18,bench_latency_cycles,1544
r18,bench_steady_end_ns,6661.15
r18,bench_steady_start_ns,1548.94
r18,cell_area_um2,25867.4
r18,core_area_um2,54912.2
r18,die_area_um2,57684.5
r18,excepted_endpoints,18862
r18,exceptions,8
r18,hold_slack_ns,-0.007262
r18,latency_spread_cycles,0
r18,max_delays_ns,0.909
r18,period_ns,0.909
r18,power_mw,115.018
r18,setup_slack_ns,-1.40088
r18,synth_cells,191370
r18,timed_endpoints,84467
r18,wire_length_um,1.46268e+06
