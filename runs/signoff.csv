name,figure,value
mealhada_spmv,bench_cycles,3667
mealhada_spmv,bench_model_cycles,3667
mealhada_spmv,bench_peak_nnz_per_cycle,8
mealhada_spmv,bench_workload_end_ns,4980.2
mealhada_spmv,bench_workload_start_ns,907.3
mealhada_spmv,cell_area_um2,8890.07
mealhada_spmv,core_area_um2,24905.9
mealhada_spmv,die_area_um2,26308.4
mealhada_spmv,excepted_endpoints,20183
mealhada_spmv,exceptions,18
mealhada_spmv,hold_slack_ns,0.010095
mealhada_spmv,max_delays_ns,16.222
mealhada_spmv,period_ns,1.111
mealhada_spmv,power_mw,64.6817
mealhada_spmv,setup_slack_ns,0.062677
mealhada_spmv,synth_cells,53284
mealhada_spmv,timed_endpoints,50693
mealhada_spmv,wire_length_um,357197
mealhada_spmv,workload_cycle_ratio,1
mealhada_spmv-1000,bench_cycles,3667
mealhada_spmv-1000,bench_model_cycles,3667
mealhada_spmv-1000,bench_peak_nnz_per_cycle,8
mealhada_spmv-1000,bench_workload_end_ns,4572.9
mealhada_spmv-1000,bench_workload_start_ns,906.9
mealhada_spmv-1000,cell_area_um2,8945.03
mealhada_spmv-1000,core_area_um2,24905.9
mealhada_spmv-1000,die_area_um2,26308.4
mealhada_spmv-1000,excepted_endpoints,20183
mealhada_spmv-1000,exceptions,18
mealhada_spmv-1000,hold_slack_ns,0.010577
mealhada_spmv-1000,max_delays_ns,16
mealhada_spmv-1000,period_ns,1
mealhada_spmv-1000,power_mw,70.2651
mealhada_spmv-1000,setup_slack_ns,0.007229
mealhada_spmv-1000,synth_cells,53284
mealhada_spmv-1000,timed_endpoints,50693
mealhada_spmv-1000,wire_length_um,359685
mealhada_spmv-1000,workload_cycle_ratio,1
mealhada_spmv-1000-nonfinite,bench_cycles,3667
mealhada_spmv-1000-nonfinite,bench_model_cycles,3667
mealhada_spmv-1000-nonfinite,bench_peak_nnz_per_cycle,8
mealhada_spmv-1000-nonfinite,bench_workload_end_ns,4572.9
mealhada_spmv-1000-nonfinite,bench_workload_start_ns,906.9
mealhada_spmv-1000-nonfinite,cell_area_um2,8947.79
mealhada_spmv-1000-nonfinite,core_area_um2,24905.9
mealhada_spmv-1000-nonfinite,die_area_um2,26308.4
mealhada_spmv-1000-nonfinite,excepted_endpoints,20196
mealhada_spmv-1000-nonfinite,exceptions,18
mealhada_spmv-1000-nonfinite,hold_slack_ns,0.011067
mealhada_spmv-1000-nonfinite,max_delays_ns,16
mealhada_spmv-1000-nonfinite,period_ns,1
mealhada_spmv-1000-nonfinite,power_mw,70.2701
mealhada_spmv-1000-nonfinite,setup_slack_ns,0.021845
mealhada_spmv-1000-nonfinite,synth_cells,53338
mealhada_spmv-1000-nonfinite,timed_endpoints,50713
mealhada_spmv-1000-nonfinite,wire_length_um,359937
mealhada_spmv-1000-nonfinite,workload_cycle_ratio,1
mealhada_spmv-nonfinite,bench_cycles,3667
mealhada_spmv-nonfinite,bench_model_cycles,3667
mealhada_spmv-nonfinite,bench_peak_nnz_per_cycle,8
mealhada_spmv-nonfinite,bench_workload_end_ns,4980.2
mealhada_spmv-nonfinite,bench_workload_start_ns,907.3
mealhada_spmv-nonfinite,cell_area_um2,8892.82
mealhada_spmv-nonfinite,core_area_um2,24905.9
mealhada_spmv-nonfinite,die_area_um2,26308.4
mealhada_spmv-nonfinite,excepted_endpoints,20196
mealhada_spmv-nonfinite,exceptions,18
mealhada_spmv-nonfinite,hold_slack_ns,0.009318
mealhada_spmv-nonfinite,max_delays_ns,16.222
mealhada_spmv-nonfinite,period_ns,1.111
mealhada_spmv-nonfinite,power_mw,64.6861
mealhada_spmv-nonfinite,setup_slack_ns,0.07182
mealhada_spmv-nonfinite,synth_cells,53338
mealhada_spmv-nonfinite,timed_endpoints,50713
mealhada_spmv-nonfinite,wire_length_um,357444
mealhada_spmv-nonfinite,workload_cycle_ratio,1
