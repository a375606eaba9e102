name,figure,value
acq,bench_bin_cycles,25991
acq,cell_area_um2,895044
acq,core_area_um2,1.4976e+07
acq,die_area_um2,1.54095e+07
acq,excepted_endpoints,1096
acq,exceptions,15
acq,hold_slack_ns,0.087624
acq,max_delays_ns,90.559
acq,period_ns,9.524
acq,power_mw,205.724
acq,setup_slack_ns,0.884846
acq,synth_cells,41746
acq,timed_endpoints,44355
acq,wire_length_um,5.14092e+06
acq_eco,bench_bin_cycles,25991
acq_eco,cell_area_um2,808921
acq_eco,core_area_um2,1.4795e+07
acq_eco,die_area_um2,1.52259e+07
acq_eco,excepted_endpoints,1112
acq_eco,exceptions,15
acq_eco,hold_slack_ns,0.075592
acq_eco,max_delays_ns,90.559
acq_eco,period_ns,9.524
acq_eco,power_mw,202.03
acq_eco,setup_slack_ns,0.566238
acq_eco,synth_cells,37498
acq_eco,timed_endpoints,41448
acq_eco,wire_length_um,4.67265e+06
search,bench_bin_cycles,25807
search,bench_code_cycles,12389
search,cell_area_um2,423136
search,core_area_um2,2.77684e+06
search,die_area_um2,2.80604e+06
search,excepted_endpoints,0
search,exceptions,2
search,hold_slack_ns,0.110348
search,period_ns,9.524
search,power_mw,39.7135
search,setup_slack_ns,0.239629
search,synth_cells,23914
search,timed_endpoints,15029
search,wire_length_um,2.13653e+06
