name,figure,value
hailar_smd,bench_samples_per_cycle,8
hailar_smd,bench_sync_latency_cycles,17
hailar_smd,bench_workload_end_ns,19697.6
hailar_smd,bench_workload_start_ns,1869.4
hailar_smd,cell_area_um2,1769.97
hailar_smd,core_area_um2,99704.5
hailar_smd,die_area_um2,102751
hailar_smd,excepted_endpoints,256
hailar_smd,exceptions,16
hailar_smd,hold_slack_ns,0.012583
hailar_smd,max_delays_ns,10.909
hailar_smd,period_ns,0.909
hailar_smd,power_mw,114.963
hailar_smd,setup_slack_ns,0.01454
hailar_smd,synth_cells,8408
hailar_smd,timed_endpoints,8956
hailar_smd,wire_length_um,174715
smd_tile,bench_cycles,19626
smd_tile,cell_area_um2,3605.3
smd_tile,core_area_um2,6222.23
smd_tile,die_area_um2,6345.26
smd_tile,excepted_endpoints,0
smd_tile,exceptions,2
smd_tile,hold_slack_ns,0.010199
smd_tile,period_ns,0.909
smd_tile,power_mw,11.2903
smd_tile,setup_slack_ns,0.000863
smd_tile,synth_cells,25265
smd_tile,timed_endpoints,8290
smd_tile,wire_length_um,133797
