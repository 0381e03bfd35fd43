name,figure,value
pds,bench_cycles,39230
pds,bench_idle_end_ns,24011.9
pds,bench_idle_start_ns,4011.85
pds,bench_latency_cycles,4924
pds,bench_pixels_per_cycle,1
pds,cell_area_um2,736238
pds,core_area_um2,2.68104e+06
pds,die_area_um2,2.73245e+06
pds,excepted_endpoints,3218
pds,exceptions,12
pds,hold_slack_ns,0.016138
pds,max_delays_ns,47.518
pds,period_ns,7.518
pds,power_mw,62.748
pds,setup_slack_ns,0.031258
pds,synth_cells,29075
pds,timed_endpoints,25448
pds,wire_length_um,3.14791e+06
