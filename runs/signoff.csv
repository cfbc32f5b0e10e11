name,figure,value
ec_estimator,bench_corr_pass_cycles,131214
ec_estimator,bench_correlators,4
ec_estimator,bench_cycles,151712
ec_estimator,bench_latency_cycles,9
ec_estimator,bench_rls_interval_cycles,3680
ec_estimator,cell_area_um2,5316
ec_estimator,core_area_um2,13257.8
ec_estimator,die_area_um2,13899.8
ec_estimator,excepted_endpoints,0
ec_estimator,exceptions,2
ec_estimator,hold_slack_ns,0.004016
ec_estimator,period_ns,1.01725
ec_estimator,power_mw,32.081
ec_estimator,setup_slack_ns,0.018821
ec_estimator,synth_cells,33456
ec_estimator,timed_endpoints,24686
ec_estimator,wire_length_um,290050
ec_lane,bench_corr_pass_cycles,131214
ec_lane,bench_correlators,4
ec_lane,bench_cycles,151712
ec_lane,bench_latency_cycles,9
ec_lane,bench_rls_interval_cycles,3680
ec_lane,cell_area_um2,7883.62
ec_lane,core_area_um2,19886.7
ec_lane,die_area_um2,20588.4
ec_lane,excepted_endpoints,0
ec_lane,exceptions,2
ec_lane,hold_slack_ns,0.0087
ec_lane,period_ns,1.01725
ec_lane,power_mw,53.5379
ec_lane,setup_slack_ns,0.016144
ec_lane,synth_cells,45071
ec_lane,timed_endpoints,37092
ec_lane,wire_length_um,385409
griffin_ec,bench_corr_pass_cycles,131214
griffin_ec,bench_correlators,4
griffin_ec,bench_cycles,151712
griffin_ec,bench_latency_cycles,9
griffin_ec,bench_rls_interval_cycles,3680
griffin_ec,cell_area_um2,2139.83
griffin_ec,core_area_um2,134285
griffin_ec,corr_cycles_x_correlators,524856
griffin_ec,die_area_um2,135929
griffin_ec,excepted_endpoints,412
griffin_ec,exceptions,14
griffin_ec,hold_slack_ns,0.012172
griffin_ec,max_delays_ns,1
griffin_ec,period_ns,1.01725
griffin_ec,power_mw,272.887
griffin_ec,setup_slack_ns,0.015514
griffin_ec,synth_cells,4834
griffin_ec,timed_endpoints,12262
griffin_ec,wire_length_um,368966
griffin_ec_eco,bench_corr_pass_cycles,131214
griffin_ec_eco,bench_correlators,4
griffin_ec_eco,bench_cycles,151712
griffin_ec_eco,bench_latency_cycles,9
griffin_ec_eco,bench_rls_interval_cycles,3680
griffin_ec_eco,cell_area_um2,2151.83
griffin_ec_eco,core_area_um2,134285
griffin_ec_eco,corr_cycles_x_correlators,524856
griffin_ec_eco,die_area_um2,135929
griffin_ec_eco,eco_cells_changed,177
griffin_ec_eco,excepted_endpoints,412
griffin_ec_eco,exceptions,14
griffin_ec_eco,hold_slack_ns,0.012172
griffin_ec_eco,max_delays_ns,1
griffin_ec_eco,period_ns,1.01725
griffin_ec_eco,power_mw,273.06
griffin_ec_eco,setup_slack_ns,0.01566
griffin_ec_eco,synth_cells,4834
griffin_ec_eco,timed_endpoints,12262
griffin_ec_eco,wire_length_um,379874
