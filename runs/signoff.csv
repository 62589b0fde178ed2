name,figure,value
raq,bench_bank_latency_cycles,5
raq,bench_bypass_latency_cycles,4
raq,bench_dispatch_uops_per_cycle,8
raq,bench_rename_uops_per_cycle,8
raq,bench_steady_end_ns,4273.9
raq,bench_steady_start_ns,627.4
raq,cell_area_um2,14384
raq,core_area_um2,25709.1
raq,die_area_um2,26642.1
raq,excepted_endpoints,12652
raq,exceptions,20
raq,hold_slack_ns,0.002237
raq,max_delays_ns,1.176
raq,period_ns,1.176
raq,power_mw,91.9943
raq,setup_slack_ns,-0.185659
raq,synth_cells,89639
raq,timed_endpoints,85685
raq,wire_length_um,872333
