name,figure,value
src_translator,bench_cycles,18554
src_translator,bench_drift_bound_longest_0,12
src_translator,bench_drift_bound_longest_1,6
src_translator,bench_drift_bound_windows_0,21
src_translator,bench_drift_bound_windows_1,6
src_translator,bench_drift_bound_windows_2,0
src_translator,bench_drift_bound_windows_3,0
src_translator,bench_drift_cycles,262648
src_translator,bench_drift_expected_trim_0,-25381
src_translator,bench_drift_expected_trim_1,12577
src_translator,bench_drift_expected_trim_2,20972
src_translator,bench_drift_expected_trim_3,-21236
src_translator,bench_drift_run_ns,1.89505e+06
src_translator,bench_drift_settle_offset_0,-0.185
src_translator,bench_drift_settle_offset_1,-0.1754
src_translator,bench_drift_settle_offset_2,-0.1731
src_translator,bench_drift_settle_offset_3,-0.0887
src_translator,bench_drift_settle_reads_0,1696
src_translator,bench_drift_settle_reads_1,2258
src_translator,bench_drift_settle_reads_2,2501
src_translator,bench_drift_settle_reads_3,2530
src_translator,bench_drift_settle_tolerance_0,0.0476
src_translator,bench_drift_settle_tolerance_1,0.0422
src_translator,bench_drift_settle_tolerance_2,0.0594
src_translator,bench_drift_settle_tolerance_3,0.0335
src_translator,bench_drift_trim_0,-27376
src_translator,bench_drift_trim_1,25904
src_translator,bench_drift_trim_2,22672
src_translator,bench_drift_trim_3,-21648
src_translator,bench_drift_trim_poll_gap_cycles,308
src_translator,bench_drift_windows_0,63
src_translator,bench_drift_windows_1,62
src_translator,bench_drift_windows_2,31
src_translator,bench_drift_windows_3,63
src_translator,bench_idle_from_ns,7117.9
src_translator,bench_idle_to_ns,47117.9
src_translator,bench_input_msps,17.007
src_translator,bench_load_from_ns,92260.3
src_translator,bench_load_to_ns,132303
src_translator,bench_output_msps,17.007
src_translator,bench_restart_cycles,15164
src_translator,bench_restart_match_core,4.8
src_translator,bench_restart_match_rx,6.3
src_translator,bench_restart_match_tx,0
src_translator,cell_area_um2,1.56844e+06
src_translator,core_area_um2,3.30646e+06
src_translator,die_area_um2,3.38734e+06
src_translator,excepted_endpoints,14358
src_translator,exceptions,24
src_translator,hold_slack_ns,0.053035
src_translator,max_delays_ns,27.2727
src_translator,period_ns,7.2727
src_translator,power_mw,141.433
src_translator,setup_slack_ns,0.001151
src_translator,synth_cells,90479
src_translator,timed_endpoints,58513
src_translator,wire_length_um,5.09197e+06
