name,figure,value
search,bench_bin_cycles,25807
search,bench_code_cycles,12389
search,cell_area_um2,430276
search,core_area_um2,2.79306e+06
search,die_area_um2,2.82199e+06
search,excepted_endpoints,0
search,exceptions,2
search,hold_slack_ns,0.102552
search,period_ns,9.524
search,power_mw,41.6029
search,setup_slack_ns,0.639085
search,synth_cells,24824
search,timed_endpoints,15029
search,wire_length_um,2.07782e+06
