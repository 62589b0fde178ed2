name,figure,value
raq,bench_bank_latency_cycles,5
raq,bench_bypass_latency_cycles,4
raq,bench_dispatch_uops_per_cycle,8
raq,bench_rename_uops_per_cycle,8
raq,bench_steady_end_ns,4278.9
raq,bench_steady_start_ns,632.1
raq,cell_area_um2,13566.4
raq,core_area_um2,25693.6
raq,die_area_um2,26626.1
raq,hold_slack_ns,-0.040717
raq,period_ns,1.176
raq,power_mw,91.283
raq,setup_slack_ns,-0.205579
raq,synth_cells,87399
raq,wire_length_um,889095
