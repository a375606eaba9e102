# Top level detailed route
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl
source flow/acq/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_top_stage 7_groute $corners
set_propagated_clock [all_clocks]
add_sram_hold_margin $sram_hold_uncertainty
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_args -output_drc $::env(BUILD)/8_route_drc.rpt -verbose 1

# Front-end skew on extracted wires
# Only the new buffers may move in legalization, and the nets that they cut
# into lose their wires and are routed again.
set block [ord::get_db_block]
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(BUILD)/8_route_skew.spef
read_spef $::env(BUILD)/8_route_skew.spef
global_route -start_incremental
set changed [balance_front_end $front_end_skew_target $skew_step]
legalize_alone $changed
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route {*}$route_args

# Repair on extracted wires
run_hook routed_repair
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Checks
set antennas [check_antennas -report_file $::env(BUILD)/8_route_antenna.rpt]
puts "antenna violations: $antennas"
check_top_endpoints
check_top_clock_trees $corners
if {$violations > 0} {
  error "$violations router violations; see 8_route_drc.rpt"
}

# Reports
report_stage $::env(BUILD)/8_route.rpt $corners
save_stage 8_route
