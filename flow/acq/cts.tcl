# Top level clock tree and timing repair
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl
source flow/acq/common.tcl

set corners {slow fast}
open_top_stage 5_place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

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
check_top_clock_trees $corners

# Repair
add_sram_hold_margin $sram_hold_uncertainty
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Checks
estimate_parasitics -placement
check_top_endpoints
check_macros
check_top_clock_trees $corners

# Reports
report_stage $::env(BUILD)/6_cts.rpt $corners
save_stage 6_cts
