name,figure,value
pds,bench_cycles,39230
pds,bench_idle_end_ns,24011.9
pds,bench_idle_start_ns,4011.85
pds,bench_latency_cycles,4924
pds,bench_pixels_per_cycle,1
pds,cell_area_um2,681668
pds,core_area_um2,2.70095e+06
pds,die_area_um2,2.7526e+06
pds,excepted_endpoints,3218
pds,exceptions,12
pds,hold_slack_ns,0.037408
pds,max_delays_ns,47.518
pds,period_ns,7.518
pds,power_mw,51.9815
pds,setup_slack_ns,0.229178
pds,synth_cells,29075
pds,timed_endpoints,25448
pds,wire_length_um,2.74949e+06
pds_eco,bench_cycles,39230
pds_eco,bench_idle_end_ns,24011.9
pds_eco,bench_idle_start_ns,4011.85
pds_eco,bench_latency_cycles,4924
pds_eco,bench_pixels_per_cycle,1
pds_eco,cell_area_um2,683254
pds_eco,core_area_um2,2.70095e+06
pds_eco,die_area_um2,2.7526e+06
pds_eco,eco_cells_changed,150
pds_eco,excepted_endpoints,3218
pds_eco,exceptions,12
pds_eco,hold_slack_ns,0.020113
pds_eco,max_delays_ns,47.518
pds_eco,period_ns,7.518
pds_eco,power_mw,51.9743
pds_eco,setup_slack_ns,0.281624
pds_eco,synth_cells,29075
pds_eco,timed_endpoints,25448
pds_eco,wire_length_um,2.74199e+06
