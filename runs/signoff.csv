name,figure,value
bte,bench_pointing_latency_ns,36.5
bte,bench_triples_per_cycle,1
bte,bench_update_interval_cycles,1024
bte,cell_area_um2,19090.5
bte,core_area_um2,37863.1
bte,die_area_um2,38993.9
bte,excepted_endpoints,270
bte,exceptions,20
bte,hold_slack_ns,0.002692
bte,max_delays_ns,1
bte,period_ns,1
bte,power_mw,62.8215
bte,setup_slack_ns,0.022495
bte,synth_cells,151106
bte,timed_endpoints,72048
bte,wire_length_um,681131
