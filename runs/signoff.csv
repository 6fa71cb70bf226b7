name,figure,value
rmf,bench_cycles_per_cell,1
rmf,bench_latency_cycles,1046
rmf,cell_area_um2,518517
rmf,core_area_um2,3.37971e+06
rmf,die_area_um2,3.46624e+06
rmf,excepted_endpoints,25356
rmf,exceptions,14
rmf,hold_slack_ns,0.053104
rmf,latency_spread_cycles,0
rmf,max_delays_ns,52.5
rmf,period_ns,12.5
rmf,power_mw,129.559
rmf,setup_slack_ns,0.290698
rmf,synth_cells,52917
rmf,timed_endpoints,36787
rmf,wire_length_um,3.21614e+06
rmf_eco,bench_cycles_per_cell,1
rmf_eco,bench_latency_cycles,1046
rmf_eco,cell_area_um2,520337
rmf_eco,core_area_um2,3.37971e+06
rmf_eco,die_area_um2,3.46624e+06
rmf_eco,excepted_endpoints,25430
rmf_eco,exceptions,14
rmf_eco,hold_slack_ns,0.053489
rmf_eco,latency_spread_cycles,0
rmf_eco,max_delays_ns,52.5
rmf_eco,period_ns,12.5
rmf_eco,power_mw,129.735
rmf_eco,setup_slack_ns,0.165178
rmf_eco,synth_cells,53770
rmf_eco,timed_endpoints,36872
rmf_eco,wire_length_um,3.26355e+06
