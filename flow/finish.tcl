# Fill, final checks and hand-off files of either level
source flow/settings.tcl
source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_stage_corners 8_route $corners
set_propagated_clock [all_clocks]
add_sram_hold_margin $sram_hold_uncertainty

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Checks
check_macros
check_supplies
run_hook final_checks
set antennas [check_antennas -report_file $::env(BUILD)/final_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations; see final_antenna.rpt"
}

# Hand-off files
# The database and DEF are written before extraction, which drops the router's patches.
write_verilog $::env(BUILD)/final.v
write_verilog -include_pwr_gnd $::env(BUILD)/final_powered.v
save_stage final

# Timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(BUILD)/final.spef
read_spef $::env(BUILD)/final.spef
check_endpoints
check_clock_tree core_clk $corners $clock_skew_budget
report_stage $::env(BUILD)/final.rpt $corners
