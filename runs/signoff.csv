name,figure,value
elmshorn_snf,bench_clustered_period_cycles,306
elmshorn_snf,bench_clustered_step_cycles,252
elmshorn_snf,bench_period_cycles,710
elmshorn_snf,bench_step_cycles,646
elmshorn_snf,cell_area_um2,2391.51
elmshorn_snf,core_area_um2,172531
elmshorn_snf,die_area_um2,172531
elmshorn_snf,excepted_endpoints,324
elmshorn_snf,exceptions,14
elmshorn_snf,hold_slack_ns,0.012644
elmshorn_snf,max_delays_ns,1.176
elmshorn_snf,period_ns,1.176
elmshorn_snf,power_mw,255.95
elmshorn_snf,setup_slack_ns,0.118302
elmshorn_snf,synth_cells,10566
elmshorn_snf,timed_endpoints,13478
elmshorn_snf,wire_length_um,243105
elmshorn_snf_eco,bench_clustered_period_cycles,306
elmshorn_snf_eco,bench_clustered_step_cycles,252
elmshorn_snf_eco,bench_period_cycles,710
elmshorn_snf_eco,bench_step_cycles,646
elmshorn_snf_eco,cell_area_um2,2403.03
elmshorn_snf_eco,core_area_um2,172531
elmshorn_snf_eco,die_area_um2,172531
elmshorn_snf_eco,eco_cells_changed,118
elmshorn_snf_eco,excepted_endpoints,324
elmshorn_snf_eco,exceptions,14
elmshorn_snf_eco,hold_slack_ns,0.012652
elmshorn_snf_eco,max_delays_ns,1.176
elmshorn_snf_eco,period_ns,1.176
elmshorn_snf_eco,power_mw,255.951
elmshorn_snf_eco,setup_slack_ns,0.094971
elmshorn_snf_eco,synth_cells,10566
elmshorn_snf_eco,timed_endpoints,13478
elmshorn_snf_eco,wire_length_um,244758
snf_core,bench_clustered_period_cycles,306
snf_core,bench_clustered_step_cycles,252
snf_core,bench_period_cycles,710
snf_core,bench_step_cycles,646
snf_core,cell_area_um2,5431.18
snf_core,core_area_um2,36527.4
snf_core,die_area_um2,36527.4
snf_core,excepted_endpoints,0
snf_core,exceptions,2
snf_core,hold_slack_ns,0.017401
snf_core,period_ns,1.176
snf_core,power_mw,61.5095
snf_core,setup_slack_ns,0.068117
snf_core,synth_cells,28215
snf_core,timed_endpoints,27610
snf_core,wire_length_um,420302
