name,figure,value
raq,bench_bank_latency_cycles,5
raq,bench_bypass_latency_cycles,4
raq,bench_dispatch_uops_per_cycle,8
raq,bench_rename_uops_per_cycle,8
raq,bench_steady_end_ns,4278.9
raq,bench_steady_start_ns,632.1
raq,cell_area_um2,13872
raq,core_area_um2,25709.1
raq,die_area_um2,26642.1
raq,excepted_endpoints,12976
raq,exceptions,21
raq,hold_slack_ns,-0.006136
raq,max_delays_ns,1.176
raq,period_ns,1.176
raq,power_mw,91.7702
raq,setup_slack_ns,-0.188895
raq,synth_cells,88021
raq,timed_endpoints,76381
raq,wire_length_um,879822
