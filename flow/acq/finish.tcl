# Top level fill, final checks and hand-off files
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl
source flow/acq/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_top_stage 8_route $corners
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
check_top_endpoints
check_top_clock_trees $corners
report_stage $::env(BUILD)/final.rpt $corners
