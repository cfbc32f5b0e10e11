name,figure,value
ec_estimator,bench_acq_tracked_cycles,275008
ec_estimator,bench_corr_pass_cycles,262271
ec_estimator,bench_correlators,2
ec_estimator,bench_cycles,282776
ec_estimator,bench_latency_cycles,9
ec_estimator,bench_rls_acq_cycles,3312
ec_estimator,bench_rls_interval_cycles,3680
ec_estimator,cell_area_um2,5495.51
ec_estimator,core_area_um2,13489.2
ec_estimator,die_area_um2,14108.8
ec_estimator,excepted_endpoints,0
ec_estimator,exceptions,2
ec_estimator,hold_slack_ns,0.009792
ec_estimator,period_ns,1.01725
ec_estimator,power_mw,16.3173
ec_estimator,setup_slack_ns,0.021333
ec_estimator,synth_cells,34350
ec_estimator,timed_endpoints,25178
ec_estimator,wire_length_um,278473
ec_lane,bench_acq_tracked_cycles,275008
ec_lane,bench_corr_pass_cycles,262271
ec_lane,bench_correlators,2
ec_lane,bench_cycles,282776
ec_lane,bench_latency_cycles,9
ec_lane,bench_rls_acq_cycles,3312
ec_lane,bench_rls_interval_cycles,3680
ec_lane,cell_area_um2,6456.37
ec_lane,core_area_um2,16982.8
ec_lane,die_area_um2,17636
ec_lane,excepted_endpoints,0
ec_lane,exceptions,2
ec_lane,hold_slack_ns,0.009966
ec_lane,period_ns,1.01725
ec_lane,power_mw,39.6622
ec_lane,setup_slack_ns,0.029703
ec_lane,synth_cells,35642
ec_lane,timed_endpoints,31774
ec_lane,wire_length_um,328704
griffin_ec,bench_acq_tracked_cycles,275008
griffin_ec,bench_corr_pass_cycles,262271
griffin_ec,bench_correlators,2
griffin_ec,bench_cycles,282776
griffin_ec,bench_latency_cycles,9
griffin_ec,bench_rls_acq_cycles,3312
griffin_ec,bench_rls_interval_cycles,3680
griffin_ec,cell_area_um2,1397.52
griffin_ec,core_area_um2,121086
griffin_ec,corr_cycles_x_correlators,524542
griffin_ec,die_area_um2,122649
griffin_ec,excepted_endpoints,412
griffin_ec,exceptions,14
griffin_ec,hold_slack_ns,0.006041
griffin_ec,max_delays_ns,1
griffin_ec,period_ns,1.01725
griffin_ec,power_mw,195.294
griffin_ec,setup_slack_ns,0.150867
griffin_ec,synth_cells,4878
griffin_ec,timed_endpoints,12326
griffin_ec,wire_length_um,344381
griffin_ec_eco,bench_acq_tracked_cycles,275008
griffin_ec_eco,bench_corr_pass_cycles,262271
griffin_ec_eco,bench_correlators,2
griffin_ec_eco,bench_cycles,282776
griffin_ec_eco,bench_latency_cycles,9
griffin_ec_eco,bench_rls_acq_cycles,3312
griffin_ec_eco,bench_rls_interval_cycles,3680
griffin_ec_eco,cell_area_um2,1399.59
griffin_ec_eco,core_area_um2,121086
griffin_ec_eco,corr_cycles_x_correlators,524542
griffin_ec_eco,die_area_um2,122649
griffin_ec_eco,eco_cells_changed,29
griffin_ec_eco,excepted_endpoints,412
griffin_ec_eco,exceptions,14
griffin_ec_eco,hold_slack_ns,0.006084
griffin_ec_eco,max_delays_ns,1
griffin_ec_eco,period_ns,1.01725
griffin_ec_eco,power_mw,195.44
griffin_ec_eco,setup_slack_ns,0.078326
griffin_ec_eco,synth_cells,4878
griffin_ec_eco,timed_endpoints,12326
griffin_ec_eco,wire_length_um,355098
