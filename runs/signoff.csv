name,figure,value
src_translator,bench_cycles,20600
src_translator,bench_idle_from_ns,96435.1
src_translator,bench_idle_to_ns,136435
src_translator,bench_input_msps,17.007
src_translator,bench_load_from_ns,107137
src_translator,bench_load_to_ns,147180
src_translator,bench_output_msps,17.007
src_translator,bench_restart_cycles,15264
src_translator,cell_area_um2,1.45974e+06
src_translator,core_area_um2,3.30646e+06
src_translator,die_area_um2,3.38734e+06
src_translator,excepted_endpoints,12926
src_translator,exceptions,24
src_translator,hold_slack_ns,0.037593
src_translator,max_delays_ns,27.2727
src_translator,period_ns,7.2727
src_translator,power_mw,127.527
src_translator,setup_slack_ns,-0.058446
src_translator,synth_cells,79460
src_translator,timed_endpoints,53680
src_translator,wire_length_um,4.15485e+06
