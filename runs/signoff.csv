name,figure,value
rmf,bench_cycles_per_cell,1
rmf,bench_latency_cycles,1046
rmf,cell_area_um2,543711
rmf,core_area_um2,3.37971e+06
rmf,die_area_um2,3.46624e+06
rmf,excepted_endpoints,8764
rmf,exceptions,16
rmf,hold_slack_ns,0.030133
rmf,latency_spread_cycles,0
rmf,max_delays_ns,52.5
rmf,period_ns,12.5
rmf,power_mw,133.913
rmf,setup_slack_ns,0.288694
rmf,synth_cells,56413
rmf,timed_endpoints,29858
rmf,wire_length_um,3.41104e+06
rmf_eco,bench_cycles_per_cell,1
rmf_eco,bench_latency_cycles,1046
rmf_eco,cell_area_um2,545095
rmf_eco,core_area_um2,3.37971e+06
rmf_eco,die_area_um2,3.46624e+06
rmf_eco,excepted_endpoints,8780
rmf_eco,exceptions,16
rmf_eco,hold_slack_ns,0.022387
rmf_eco,latency_spread_cycles,0
rmf_eco,max_delays_ns,52.5
rmf_eco,period_ns,12.5
rmf_eco,power_mw,134.068
rmf_eco,setup_slack_ns,0.142991
rmf_eco,synth_cells,56491
rmf_eco,timed_endpoints,29906
rmf_eco,wire_length_um,3.45302e+06
