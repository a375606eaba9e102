# Top level power grid
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl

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
set strap_offset_v [sram_strap_offset $strap_pitch_v $strap_width]
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch_v -offset $strap_offset_v -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_top -pitch $strap_pitch_h -offset [expr {$strap_pitch_h / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Ring SRAM grid
# Quarter-turned, the SRAMs' Metal4 supply pins run east-west under the TopMetal1 straps.
# The straps' offset puts one on the short VDD! pins as well.
define_pdn_grid -name ring -voltage_domains CORE -macro -cells $sram_ring -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid ring -layers {Metal4 TopMetal1}

# Partition grid
# The partitions' supply pins are their own TopMetal1 straps, joined from TopMetal2 only.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Supply pins
# The chip joins the strip only at its ring, so the pins are the ring's shapes and the
# ends of the TopMetal2 straps where they cross its west and east sides. Pins on the
# straps' whole length would count them as fed everywhere.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set end_length [expr {round(($ring_width + $ring_spacing + $ring_width) * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [lindex [$net getBTerms] 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$box getWireShapeType] eq "RING"} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getWireShapeType] eq "STRIPE" && [$layer getName] eq "TopMetal2"} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $end_length}] [$box yMax]]
        lappend shapes [list $layer [expr {[$box xMax] - $end_length}] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
  }
  puts "supply pins of $name: [llength $shapes] shapes on the ring and at the strap ends"
}

check_supplies
save_stage 3_pdn
