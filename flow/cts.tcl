# Clock tree and timing repair of either level
source flow/settings.tcl
source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl

set corners {slow fast}
open_stage_corners 5_place $corners
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Port buffers
# Each port that switches meets a buffer first, so that the level above sees one
# known load and drive at every pin.
buffer_ports -inputs -outputs
detailed_placement

# Tree
set clock_tree_options [list -sink_clustering_size $clock_cluster_size]
run_hook clock_tree_options
clock_tree_synthesis {*}$clock_tree_options
report_cts

# Port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree core_clk $corners

# Repair
add_sram_hold_margin $sram_hold_uncertainty
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Checks
estimate_parasitics -placement
check_endpoints
check_macros
check_clock_tree core_clk $corners $clock_skew_budget

# Reports
report_stage $::env(BUILD)/6_cts.rpt $corners
save_stage 6_cts
