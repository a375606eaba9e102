# Allegheny-ACQ top, scan shift and capture

# Core clock at 25 MHz, reaching every domain through the test clock muxes
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test mode on: every test clock mux selects the core clock and every reset is held inactive.
# scan_en stays free, so that shift paths, capture paths between the domains and the scan enable
# network are all timed in this mode.
set_case_analysis 1 [get_ports test_mode]
# It passes through each partition to the next on a buffer, which the partition's timing model
# gives as a plain arc that carries no constant, so the later partitions' pins are held high as well.
set_case_analysis 1 [get_pins {u_search_1/test_mode_in u_search_2/test_mode_in u_search_3/test_mode_in}]

# On-chip variation, on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk l5_clk s_clk apb_clk}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port at 40% of the shift period
# The band and APB clock pads are plain inputs here, stopped at their test clock muxes.
set_input_delay {*}$core -max 16.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 16.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
