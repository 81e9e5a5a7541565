name,figure,value
elmshorn_snf,bench_clustered_period_cycles,306
elmshorn_snf,bench_clustered_step_cycles,252
elmshorn_snf,bench_period_cycles,710
elmshorn_snf,bench_step_cycles,646
elmshorn_snf,cell_area_um2,2297.63
elmshorn_snf,core_area_um2,171973
elmshorn_snf,die_area_um2,171973
elmshorn_snf,excepted_endpoints,324
elmshorn_snf,exceptions,14
elmshorn_snf,hold_slack_ns,0.016791
elmshorn_snf,max_delays_ns,1.176
elmshorn_snf,period_ns,1.176
elmshorn_snf,power_mw,330.994
elmshorn_snf,setup_slack_ns,0.155885
elmshorn_snf,synth_cells,10622
elmshorn_snf,timed_endpoints,13462
elmshorn_snf,wire_length_um,241732
elmshorn_snf_eco,bench_clustered_period_cycles,306
elmshorn_snf_eco,bench_clustered_step_cycles,252
elmshorn_snf_eco,bench_period_cycles,710
elmshorn_snf_eco,bench_step_cycles,646
elmshorn_snf_eco,cell_area_um2,2306.75
elmshorn_snf_eco,core_area_um2,171973
elmshorn_snf_eco,die_area_um2,171973
elmshorn_snf_eco,eco_cells_changed,100
elmshorn_snf_eco,excepted_endpoints,324
elmshorn_snf_eco,exceptions,14
elmshorn_snf_eco,hold_slack_ns,0.016815
elmshorn_snf_eco,max_delays_ns,1.176
elmshorn_snf_eco,period_ns,1.176
elmshorn_snf_eco,power_mw,330.994
elmshorn_snf_eco,setup_slack_ns,0.049144
elmshorn_snf_eco,synth_cells,10622
elmshorn_snf_eco,timed_endpoints,13462
elmshorn_snf_eco,wire_length_um,244168
elmshorn_snf_eco_fix,bench_clustered_period_cycles,306
elmshorn_snf_eco_fix,bench_clustered_step_cycles,252
elmshorn_snf_eco_fix,bench_period_cycles,710
elmshorn_snf_eco_fix,bench_step_cycles,646
elmshorn_snf_eco_fix,cell_area_um2,2306.75
elmshorn_snf_eco_fix,core_area_um2,171973
elmshorn_snf_eco_fix,die_area_um2,171973
elmshorn_snf_eco_fix,excepted_endpoints,324
elmshorn_snf_eco_fix,exceptions,14
elmshorn_snf_eco_fix,hold_slack_ns,0.016926
elmshorn_snf_eco_fix,max_delays_ns,1.176
elmshorn_snf_eco_fix,period_ns,1.176
elmshorn_snf_eco_fix,power_mw,330.996
elmshorn_snf_eco_fix,setup_slack_ns,0.049131
elmshorn_snf_eco_fix,synth_cells,10628
elmshorn_snf_eco_fix,timed_endpoints,13466
elmshorn_snf_eco_fix,wire_length_um,244497
elmshorn_snf_fix,bench_clustered_period_cycles,306
elmshorn_snf_fix,bench_clustered_step_cycles,252
elmshorn_snf_fix,bench_period_cycles,710
elmshorn_snf_fix,bench_step_cycles,646
elmshorn_snf_fix,cell_area_um2,2297.63
elmshorn_snf_fix,core_area_um2,171973
elmshorn_snf_fix,die_area_um2,171973
elmshorn_snf_fix,excepted_endpoints,324
elmshorn_snf_fix,exceptions,14
elmshorn_snf_fix,hold_slack_ns,0.016967
elmshorn_snf_fix,max_delays_ns,1.176
elmshorn_snf_fix,period_ns,1.176
elmshorn_snf_fix,power_mw,330.995
elmshorn_snf_fix,setup_slack_ns,0.155885
elmshorn_snf_fix,synth_cells,10628
elmshorn_snf_fix,timed_endpoints,13466
elmshorn_snf_fix,wire_length_um,242060
snf_core,bench_clustered_period_cycles,306
snf_core,bench_clustered_step_cycles,252
snf_core,bench_period_cycles,710
snf_core,bench_step_cycles,646
snf_core,cell_area_um2,5401.28
snf_core,core_area_um2,36471.5
snf_core,die_area_um2,36471.5
snf_core,excepted_endpoints,0
snf_core,exceptions,2
snf_core,hold_slack_ns,0.010589
snf_core,period_ns,1.176
snf_core,power_mw,79.3466
snf_core,setup_slack_ns,0.073343
snf_core,synth_cells,27868
snf_core,timed_endpoints,27534
snf_core,wire_length_um,419297
