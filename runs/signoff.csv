name,figure,value
rmf,bench_cycles_per_cell,1
rmf,bench_latency_cycles,1046
rmf,cell_area_um2,543239
rmf,core_area_um2,3.37971e+06
rmf,die_area_um2,3.46624e+06
rmf,excepted_endpoints,8762
rmf,exceptions,16
rmf,hold_slack_ns,0.030677
rmf,latency_spread_cycles,0
rmf,max_delays_ns,52.5
rmf,period_ns,12.5
rmf,power_mw,133.944
rmf,setup_slack_ns,0.285175
rmf,synth_cells,56413
rmf,timed_endpoints,29857
rmf,wire_length_um,3.41515e+06
