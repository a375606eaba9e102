# Top level global route
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl
source flow/acq/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_top_stage 6_cts $corners
set_propagated_clock [all_clocks]
add_sram_hold_margin $sram_hold_uncertainty
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port diodes
protect_input_ports $antenna_cell
detailed_placement
check_placement

# Route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD)/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $::env(BUILD)/7_groute_before_repair.rpt $corners

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $::env(BUILD)/7_groute_antenna.rpt

# Checks
check_placement
check_top_endpoints
check_top_clock_trees $corners

# Reports
report_stage $::env(BUILD)/7_groute.rpt $corners
save_stage 7_groute
