name,figure,value
bte,bench_pointing_latency_ns,36.5
bte,bench_triples_per_cycle,1
bte,bench_update_interval_cycles,1024
bte,cell_area_um2,19004.4
bte,core_area_um2,37553.8
bte,die_area_um2,38681.6
bte,hold_slack_ns,-0.365468
bte,period_ns,1
bte,power_mw,65.16
bte,setup_slack_ns,-0.330859
bte,synth_cells,125912
bte,wire_length_um,690626
