name,figure,value
acq,bench_bin_cycles,25991
acq,cell_area_um2,802393
acq,core_area_um2,1.4795e+07
acq,die_area_um2,1.52259e+07
acq,excepted_endpoints,1116
acq,exceptions,15
acq,hold_slack_ns,0.039835
acq,max_delays_ns,90.559
acq,period_ns,9.524
acq,power_mw,205.452
acq,setup_slack_ns,0.894278
acq,synth_cells,37336
acq,timed_endpoints,41448
acq,wire_length_um,4.76534e+06
acq_eco,bench_bin_cycles,25991
acq_eco,cell_area_um2,803772
acq_eco,core_area_um2,1.4795e+07
acq_eco,die_area_um2,1.52259e+07
acq_eco,excepted_endpoints,1116
acq_eco,exceptions,15
acq_eco,hold_slack_ns,0.039835
acq_eco,max_delays_ns,90.559
acq_eco,period_ns,9.524
acq_eco,power_mw,205.453
acq_eco,setup_slack_ns,0.894278
acq_eco,synth_cells,37457
acq_eco,timed_endpoints,41448
acq_eco,wire_length_um,4.77342e+06
search,bench_bin_cycles,25807
search,bench_code_cycles,12389
search,cell_area_um2,420683
search,core_area_um2,2.77684e+06
search,die_area_um2,2.80604e+06
search,excepted_endpoints,0
search,exceptions,2
search,hold_slack_ns,0.125038
search,period_ns,9.524
search,power_mw,40.6771
search,setup_slack_ns,0.526218
search,synth_cells,23914
search,timed_endpoints,15029
search,wire_length_um,2.03939e+06
