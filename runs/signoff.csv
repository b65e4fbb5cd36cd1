name,figure,value
dpi_classifier,bench_cycles_per_verdict,5.995
dpi_classifier,bench_session_turnaround_cycles,14
dpi_classifier,bench_tree_step_cycles,2
dpi_classifier,bench_verdict_latency_cycles,18
dpi_classifier,cell_area_um2,287326
dpi_classifier,core_area_um2,3.69532e+06
dpi_classifier,die_area_um2,3.79505e+06
dpi_classifier,excepted_endpoints,1038
dpi_classifier,exceptions,13
dpi_classifier,hold_slack_ns,0.080587
dpi_classifier,max_delays_ns,33.33
dpi_classifier,period_ns,13.33
dpi_classifier,power_mw,63.9419
dpi_classifier,setup_slack_ns,0.192436
dpi_classifier,synth_cells,20905
dpi_classifier,timed_endpoints,18232
dpi_classifier,wire_length_um,1.70938e+06
dpi_classifier_eco,bench_cycles_per_verdict,5.995
dpi_classifier_eco,bench_session_turnaround_cycles,14
dpi_classifier_eco,bench_tree_step_cycles,2
dpi_classifier_eco,bench_verdict_latency_cycles,18
dpi_classifier_eco,cell_area_um2,287326
dpi_classifier_eco,core_area_um2,3.69532e+06
dpi_classifier_eco,die_area_um2,3.79505e+06
dpi_classifier_eco,excepted_endpoints,1038
dpi_classifier_eco,exceptions,13
dpi_classifier_eco,hold_slack_ns,0.080613
dpi_classifier_eco,max_delays_ns,33.33
dpi_classifier_eco,period_ns,13.33
dpi_classifier_eco,power_mw,63.9436
dpi_classifier_eco,setup_slack_ns,0.194957
dpi_classifier_eco,synth_cells,20926
dpi_classifier_eco,timed_endpoints,18232
dpi_classifier_eco,wire_length_um,1.71231e+06
