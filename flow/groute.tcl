# Global route of either level
source flow/settings.tcl
source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_stage_corners 6_cts $corners
set_propagated_clock [all_clocks]
add_sram_hold_margin $sram_hold_uncertainty
set_routing_layers -signal $signal_layers

# Port diodes
# The wires of the level above add to each input's antenna, which this level
# cannot see, so every input port gets a diode beside its pin.
protect_input_ports $antenna_cell
detailed_placement
check_placement

# Route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD)/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree core_clk $corners
report_stage $::env(BUILD)/7_groute_before_repair.rpt $corners

# Repair
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $::env(BUILD)/7_groute_antenna.rpt

# Checks
check_placement
check_endpoints
check_clock_tree core_clk $corners $clock_skew_budget

# Reports
report_stage $::env(BUILD)/7_groute.rpt $corners
save_stage 7_groute
