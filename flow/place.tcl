# Placement of either level
source flow/settings.tcl
source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl

open_stage 4_stitch
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

# Tie nets
# As at the top, the tie nets lose the buffers of timing-driven placement, and the
# tie cell repair ahead of the design repair puts a tie cell beside each load, which
# the design repair then merges into ties of at most the fanout limit.
strip_tie_buffers

# Spare cells
set spares [insert_spares $spare_groups $spare_cycle $tie_low $spare_tie_fanout]

# Repair
estimate_parasitics -placement
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_design
release_read_registers
detailed_placement
check_placement

# Checks
estimate_parasitics -placement
check_spares $spares
report_tie_nets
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
