name,figure,value
smd_tile,bench_cycles,19626
smd_tile,cell_area_um2,3573.03
smd_tile,core_area_um2,6101.51
smd_tile,die_area_um2,6274.02
smd_tile,excepted_endpoints,0
smd_tile,exceptions,2
smd_tile,hold_slack_ns,0.009392
smd_tile,period_ns,0.909
smd_tile,power_mw,11.2997
smd_tile,setup_slack_ns,0.008306
smd_tile,synth_cells,24671
smd_tile,timed_endpoints,8290
smd_tile,wire_length_um,131623
