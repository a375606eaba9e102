# Search partition, functional mode

# Core clock
create_clock -name core_clk -period 9.524 [get_ports core_clk]
set_clock_uncertainty -setup 0.286 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test controls
if {![info exists test_controls_free]} {
    # The top holds test mode and scan enable low in functional use.
    set_case_analysis 0 [get_ports {test_mode_in scan_en_in}]
}

# On-chip variation, on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Chains from the neighbours
# Each input comes straight from a neighbour's register across one 40 um channel, so the outside
# takes 25% of the period. part_id is tied at the top and is timed like a chain input.
set chain_inputs [get_ports {rst_in_n part_id* smp_in_* cod_in_* cfg_in_* pk_in_*}]
set_input_delay {*}$core -max 2.381 $chain_inputs
set_input_delay {*}$core -min 0.0 $chain_inputs

# Chains to the neighbours
# The neighbour takes our register-to-pin path inside its own 25% input budget, so an output
# leaves 75% of the period to the neighbour and the two budgets add up to one period.
set chain_outputs [get_ports {rst_out_n smp_out_* cod_out_* cfg_out_* pk_out_*}]
set_output_delay {*}$core -max 7.143 $chain_outputs
set_output_delay {*}$core -min 0.0 $chain_outputs

# Test ports, at 40% of the period as at the top
set test_inputs [get_ports {test_mode_in scan_en_in scan_in*}]
set_input_delay {*}$core -max 3.810 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set test_outputs [get_ports {test_mode_out scan_en_out scan_out*}]
set_output_delay {*}$core -max 3.810 $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
