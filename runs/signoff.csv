name,figure,value
src_translator,bench_cycles,19578
src_translator,bench_drift_bound_longest_0,12
src_translator,bench_drift_bound_longest_1,6
src_translator,bench_drift_bound_windows_0,22
src_translator,bench_drift_bound_windows_1,6
src_translator,bench_drift_bound_windows_2,0
src_translator,bench_drift_bound_windows_3,0
src_translator,bench_drift_cycles,262664
src_translator,bench_drift_expected_trim_0,-25381
src_translator,bench_drift_expected_trim_1,12577
src_translator,bench_drift_expected_trim_2,20972
src_translator,bench_drift_expected_trim_3,-21236
src_translator,bench_drift_run_ns,1.89505e+06
src_translator,bench_drift_settle_offset_0,-0.1752
src_translator,bench_drift_settle_offset_1,-0.1786
src_translator,bench_drift_settle_offset_2,-0.1804
src_translator,bench_drift_settle_offset_3,-0.083
src_translator,bench_drift_settle_reads_0,1655
src_translator,bench_drift_settle_reads_1,2262
src_translator,bench_drift_settle_reads_2,2502
src_translator,bench_drift_settle_reads_3,2529
src_translator,bench_drift_settle_tolerance_0,0.0481
src_translator,bench_drift_settle_tolerance_1,0.0421
src_translator,bench_drift_settle_tolerance_2,0.0594
src_translator,bench_drift_settle_tolerance_3,0.0335
src_translator,bench_drift_trim_0,-27504
src_translator,bench_drift_trim_1,26416
src_translator,bench_drift_trim_2,22720
src_translator,bench_drift_trim_3,-21680
src_translator,bench_drift_trim_poll_gap_cycles,316
src_translator,bench_drift_windows_0,63
src_translator,bench_drift_windows_1,62
src_translator,bench_drift_windows_2,31
src_translator,bench_drift_windows_3,63
src_translator,bench_idle_from_ns,7117.9
src_translator,bench_idle_to_ns,47117.9
src_translator,bench_input_msps,17.007
src_translator,bench_load_from_ns,99669.1
src_translator,bench_load_to_ns,139712
src_translator,bench_output_msps,17.007
src_translator,bench_restart_cycles,39722
src_translator,bench_restart_match_core,4.5
src_translator,bench_restart_match_rx,5.2
src_translator,bench_restart_match_tx,4.9
src_translator,cell_area_um2,1.62328e+06
src_translator,core_area_um2,3.30646e+06
src_translator,die_area_um2,3.38734e+06
src_translator,excepted_endpoints,10774
src_translator,exceptions,24
src_translator,hold_slack_ns,0.04614
src_translator,max_delays_ns,27.2727
src_translator,period_ns,7.2727
src_translator,power_mw,141.223
src_translator,setup_slack_ns,0.050827
src_translator,synth_cells,91912
src_translator,timed_endpoints,54996
src_translator,wire_length_um,5.15043e+06
