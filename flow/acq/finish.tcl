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

# Diodes at ring SRAM inputs
# The SRAM's LEF puts an input's gate area on Metal3, so this tool's antenna check
# counts only wire from Metal3 up against it, while sign-off's check also counts the
# Metal2 wire that reaches the pin. A diode beside each listed pin meets both. Only the
# diodes may move in legalization, and their nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diodes {}
global_route -start_incremental
foreach name $antenna_diode_pins {
  set pin [get_pins $name]
  set macro [$block findInst [get_full_name [$pin instance]]]
  set iterm [$macro findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set box [$macro getBBox]
  set reach [expr {round(($sram_halo_pin + 2.0) * $dbu)}]
  set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
    0 {set x [expr {[$box xMin] - $reach}]}
    1 {set x [expr {[$box xMax] + $reach}]}
    2 {set y [expr {[$box yMin] - $reach}]}
    3 {set y [expr {[$box yMax] + $reach}]}
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] antenna_diode_[llength $diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  odb::dbWire_destroy [$net getWire]
  lappend diodes [$diode getName]
  puts "antenna diode [$diode getName] on [$net getName] at $name"
}
legalize_alone $diodes
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(BUILD)/final_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations; see final_drc.rpt"
}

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
