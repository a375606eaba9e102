# Search partition power grid
source flow/settings.tcl
source flow/common.tcl
source flow/search/settings.tcl

open_stage 2_scan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set strap_offset_v [sram_strap_offset $strap_pitch_v $strap_width_v]

# The TopMetal1 straps are the partition's supply pins; the top reaches them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer_supply
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_h -width $strap_width_h -pitch $strap_pitch_h -offset $strap_offset_h
add_pdn_stripe -grid core -layer $strap_layer_v -width $strap_width_v -pitch $strap_pitch_v -offset $strap_offset_v
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_v]
add_pdn_connect -grid core -layers [list $strap_layer_h $strap_layer_v]

# SRAM grid
# Quarter-turned, the SRAMs' Metal4 supply pins run east-west under the
# TopMetal1 straps. The straps' offset puts one on the short VDD! pins as well.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_search -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_v]

pdngen
check_supplies
save_stage 3_pdn
