name,figure,value
pds,bench_cycles,39230
pds,bench_idle_end_ns,24011.9
pds,bench_idle_start_ns,4011.85
pds,bench_latency_cycles,4924
pds,bench_pixels_per_cycle,1
pds,cell_area_um2,709303
pds,core_area_um2,2.70095e+06
pds,die_area_um2,2.7526e+06
pds,excepted_endpoints,3226
pds,exceptions,12
pds,hold_slack_ns,0.037897
pds,max_delays_ns,47.518
pds,period_ns,7.518
pds,power_mw,54.0529
pds,setup_slack_ns,0.035223
pds,synth_cells,28862
pds,timed_endpoints,25456
pds,wire_length_um,3.10573e+06
pds_eco,bench_cycles,39230
pds_eco,bench_idle_end_ns,24011.9
pds_eco,bench_idle_start_ns,4011.85
pds_eco,bench_latency_cycles,4924
pds_eco,bench_pixels_per_cycle,1
pds_eco,cell_area_um2,711276
pds_eco,core_area_um2,2.70095e+06
pds_eco,die_area_um2,2.7526e+06
pds_eco,eco_cells_changed_percent,0.452888
pds_eco,excepted_endpoints,3226
pds_eco,exceptions,12
pds_eco,hold_slack_ns,0.020609
pds_eco,max_delays_ns,47.518
pds_eco,period_ns,7.518
pds_eco,power_mw,54.0617
pds_eco,setup_slack_ns,0.010572
pds_eco,synth_cells,28862
pds_eco,timed_endpoints,25456
pds_eco,wire_length_um,3.10218e+06
