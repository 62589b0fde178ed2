name,figure,value
raq,bench_bank_latency_cycles,5
raq,bench_bypass_latency_cycles,4
raq,bench_dispatch_uops_per_cycle,8
raq,bench_rename_uops_per_cycle,8
raq,bench_steady_end_ns,4283.9
raq,bench_steady_start_ns,636.9
raq,cell_area_um2,14281.7
raq,core_area_um2,25709.1
raq,die_area_um2,26642.1
raq,excepted_endpoints,13064
raq,exceptions,20
raq,hold_slack_ns,0.001333
raq,max_delays_ns,1.176
raq,period_ns,1.176
raq,power_mw,92.9231
raq,setup_slack_ns,-0.192514
raq,synth_cells,89374
raq,timed_endpoints,85881
raq,wire_length_um,886789
