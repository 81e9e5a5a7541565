name,figure,value
snf_core,bench_clustered_period_cycles,306
snf_core,bench_clustered_step_cycles,252
snf_core,bench_period_cycles,710
snf_core,bench_step_cycles,646
snf_core,cell_area_um2,5292.76
snf_core,core_area_um2,36471.5
snf_core,die_area_um2,36471.5
snf_core,excepted_endpoints,0
snf_core,exceptions,2
snf_core,hold_slack_ns,0.016768
snf_core,period_ns,1.176
snf_core,power_mw,79.4034
snf_core,setup_slack_ns,0.048609
snf_core,synth_cells,27868
snf_core,timed_endpoints,27534
snf_core,wire_length_um,416201
