# Placement of either level
source flow/settings.tcl
source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl

open_stage 4_stitch
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
release_read_registers
detailed_placement
check_placement

# Checks
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies

# Reports
set report $::env(BUILD)/5_place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_worst_slack -max >> $report
report_tns >> $report
report_design_area >> $report
report_worst_slack -max
report_tns
report_design_area

write_verilog $::env(BUILD)/5_place.v
save_stage 5_place
