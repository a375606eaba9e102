# Antenna diodes at ring SRAM inputs, an ECO on the routed top before fill
# The SRAM's LEF puts an input's gate area on Metal3, so this tool's antenna check
# counts only wire from Metal3 up against it, while sign-off's check also counts the
# Metal2 wire that reaches the pin. A diode beside each listed pin meets both. Only the
# diodes may move in legalization, and their nets are routed again.
#
# Release 3.0's layout needed one, at u_band_l5.u_ring.u_ram_even.u_macro/B_ADDR[3]
# (Metal2 ratio 270 against 200), and these lines ran in the finish stage from 0aa8b37
# up to the commit that moved them here. The layout on the outline derived from release
# 3.0's content passes sign-off's antenna check with none, so the build does not run them. To use it again, set
# antenna_diode_pins to the pins and source this file in flow/acq/finish.tcl after
# add_sram_hold_margin.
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

