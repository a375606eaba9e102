# Release 1.1 ECO on the routed top: stale candidate epochs held behind their band's
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl
source flow/acq/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
read_kit_corners $corners
read_lef [lindex $partition_views 0]
foreach corner $corners {
  read_liberty -corner $corner ${partition_timing}_$corner.lib
}
read_db $::env(START)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
add_sram_hold_margin $sram_hold_uncertainty
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Netlist change
# The patched RTL sets each count that is taken from a band's (a partition's window
# count and a candidate entry's), where it differs from its band's, to one below the
# band's. Each such register's next state is the old logic with its own output
# replaced by that value, so a window start or a peak write keeps its priority:
#   level  = count == band count
#   next0  = level ? band0 : ~band0
#   next1  = band1 ^ (~band0 & ~level)
# The scheduler's four band count bits get two buffers each, one for the eight
# entries and one for the four partitions, under the fanout limit of 8.
global_route -start_incremental

# Registers by their RTL names, such as u_table.epoch[0][1]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register_output {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name"
  }
  return [[[dict get $registers $name] findITerm Q] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The one input in a register's next-state cone that reads the register itself,
# searched among the cells whose outputs feed that cone alone
proc feedback_pin {register} {
  set output [[$register findITerm Q] getNet]
  set nets [list [[$register findITerm D] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {[llength [signal_loads $net]] != 1} {
        continue
      }
      set cell [[net_driver $net] getInst]
      if {[[$cell getMaster] isSequential]} {
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          if {[$iterm getNet] eq $output} {
            lappend found $iterm
          } else {
            lappend next_nets [$iterm getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $found] != 1} {
    error "[$register getName]: [llength $found] feedback inputs"
  }
  return [lindex $found 0]
}

set new_cells {}
proc add_cell {name master connections} {
  global new_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

foreach band {0 1} {
  foreach bit {0 1} {
    set source [register_output "u_scheduler.epoch\[$band\]\[$bit\]"]
    foreach group {entry window} {
      set copy($group,$band,$bit) [add_net eco_${group}_band_epoch_${band}_$bit]
      add_cell eco_${group}_band_epoch_buffer_${band}_$bit sg13g2_buf_2 [list A $source X $copy($group,$band,$bit)]
    }
  }
}

# Eight gates for one count of two bits, named by prefix. Returns the registers and
# the gates that read them, which the new gates go next to.
proc hold_behind {prefix group register_name band_net} {
  global copy
  set anchors {}
  foreach bit {0 1} {
    set count($bit) [register_output "$register_name\[$bit\]"]
    set register [[net_driver $count($bit)] getInst]
    set feedback($bit) [feedback_pin $register]
    lappend anchors [$feedback($bit) getInst] $register
  }
  foreach bit {0 1} {
    set current($bit) [add_net ${prefix}_band_epoch_$bit]
    add_cell ${prefix}_band_epoch_mux_$bit sg13g2_mux2_1 \
      [list A0 $copy($group,0,$bit) A1 $copy($group,1,$bit) S $band_net X $current($bit)]
    set differs($bit) [add_net ${prefix}_differs_$bit]
    add_cell ${prefix}_differs_xor_$bit sg13g2_xor2_1 [list A $count($bit) B $current($bit) X $differs($bit)]
  }
  set level [add_net ${prefix}_level]
  add_cell ${prefix}_level_nor sg13g2_nor2_1 [list A $differs(0) B $differs(1) Y $level]
  set borrow [add_net ${prefix}_borrow]
  add_cell ${prefix}_borrow_nor sg13g2_nor2_1 [list A $current(0) B $level Y $borrow]
  set next(0) [add_net ${prefix}_next_0]
  add_cell ${prefix}_next_xnor_0 sg13g2_xnor2_1 [list A $current(0) B $level Y $next(0)]
  set next(1) [add_net ${prefix}_next_1]
  add_cell ${prefix}_next_xor_1 sg13g2_xor2_1 [list A $current(1) B $borrow X $next(1)]
  foreach bit {0 1} {
    $feedback($bit) disconnect
    $feedback($bit) connect $next($bit)
  }
  return $anchors
}

set anchors {}
for {set entry 0} {$entry < 8} {incr entry} {
  dict set anchors eco_entry_$entry [hold_behind eco_entry_$entry entry "u_table.epoch\[$entry\]" \
    [register_output "u_table.band\[$entry\]"]]
}
for {set part 0} {$part < 4} {incr part} {
  dict set anchors eco_window_$part [hold_behind eco_window_$part window "u_scheduler.part_epoch\[$part\]" \
    [register_output "u_scheduler.part_band\[$part\]"]]
}
puts "ECO cells: [llength $new_cells]"
save_stage eco_1_netlist

# Placement
# Each group of eight gates starts at the middle of the registers and gates that it
# serves, and each set of buffers at the middle of the groups that it feeds. Fill is
# taken out around those points, every other cell is locked, and the detailed placer
# puts only the new cells on free sites.
proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc middle_of_points {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set targets {}
dict for {prefix insts} $anchors {
  set origin($prefix) [middle $insts]
}
foreach group {entry window} {
  set points {}
  foreach prefix [array names origin eco_${group}_*] {
    lappend points $origin($prefix)
  }
  set origin(buffers_$group) [middle_of_points $points]
}
foreach inst $new_cells {
  set name [$inst getName]
  if {[regexp {^(eco_(entry|window))_band_epoch_buffer} $name -> prefix group]} {
    dict set targets $name $origin(buffers_$group)
  } elseif {[regexp {^(eco_(entry|window)_\d+)_} $name -> prefix]} {
    dict set targets $name $origin($prefix)
  } else {
    error "no place for $name"
  }
}

# Fill in a window of 40 x 26 um round each point
set window_x [expr {round(20.0 * $dbu)}]
set window_y [expr {round(13.0 * $dbu)}]
set points [lsort -unique [dict values $targets]]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach point $points {
    lassign $point x y
    if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x &&
        [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "fill cells taken out: $removed"

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {40 20}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
set moved 0
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "largest move of a new cell from its point: %.1f um" [expr {double($moved) / $dbu}]]
save_stage eco_2_place

# Routing
# Every net on a new cell's pin loses its wires and is routed again.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
set file [open $::env(BUILD)/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(BUILD)/eco_3_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations; see eco_3_route_drc.rpt"
}
save_stage eco_3_route

# Fill and checks
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
check_macros
check_supplies
run_hook final_checks
set antennas [check_antennas -report_file $::env(BUILD)/final_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations; see final_antenna.rpt"
}

# Hand-off files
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
