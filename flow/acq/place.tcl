# Top level placement
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl

open_stage 4_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rows under the ring columns
# Filled with table and scheduler logic, they sent its wires east through the corner
# south-east of the S column, where global routing overflowed by some 450 tracks. A soft
# blockage keeps logic out of them and leaves them to repair buffers. A partial one is
# no use here: the legalizer clears it as if it were full.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_ring ? [$inst getBBox] : [continue]}
}]
set dbu [$block getDefUnits]
set under_columns [odb::dbBlockage_create $block \
  [expr {[tcl::mathfunc::min {*}[lmap box $column_boxes {$box xMin}]] - round($sram_halo_pin * $dbu)}] [$core yMin] \
  [expr {[tcl::mathfunc::max {*}[lmap box $column_boxes {$box xMax}]] + round($sram_halo_pin * $dbu)}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $column_boxes {$box yMin}]] - round($sram_halo_side * $dbu)}]]
$under_columns setSoft

# Routability-driven placement spreads the logic further from that corner, where
# timing-driven placement alone overflowed by 2,040 tracks and the detours took the
# front end's clock skew to 0.25 ns.
global_placement -timing_driven -routability_driven -density $place_density

# Buffer trees
# Timing-driven placement strings the scan enable and the resets, which have
# slack to spare, into chains of single buffers up to 66 deep (16 ns on scan_en).
# Each of these nets loses its buffers and gets a tree built by position instead.

# Groups of at most fanout loads, each {iterm x y}, split at the median across the longer side
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_loads [lrange $sorted $half end] $fanout]]
}

proc build_buffer_tree {net master fanout} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set base [regsub -all {[^A-Za-z0-9_]} [$net getName] {}]
  set loads {}
  foreach iterm [strip_buffers $net] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  set count [llength $loads]
  set buffers 0
  for {set level 0} {[llength $loads] > $fanout} {incr level} {
    set next {}
    set index 0
    foreach group [split_loads $loads $fanout] {
      set name ${base}_tree${level}_$index
      set buffer [odb::dbInst_create $block $cell $name]
      # The net is named apart from its buffer, since a Verilog netlist cannot declare one name twice.
      set output [odb::dbNet_create $block ${name}_output]
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group] - [$cell getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$cell getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] [expr {$x + [$cell getWidth] / 2}] [expr {$y + [$cell getHeight] / 2}]]
      incr index
      incr buffers
    }
    set loads $next
  }
  puts "buffer tree [$net getName]: $count loads, $buffers buffers in $level levels"
}

# Roots of the reset networks: the first net behind the buffers ahead of each reset pin.
# Reset pins tied inactive are left to the tie cell repair.
proc reset_roots {minimum} {
  global tie_high
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne [lindex $tie_high 0]} {
      dict incr count [$net getName]
    }
  }
  set roots {}
  dict for {name pins} $count {
    if {$pins >= $minimum} {
      lappend roots $name
    }
  }
  return $roots
}

# Buffers and nets of a tree, the repeaters of repair included
proc tree_cone {net} {
  set objects [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend objects $inst {*}[tree_cone [[$inst findITerm X] getNet]]
    }
  }
  return $objects
}

set block [ord::get_db_block]
set tree_roots [concat $tree_ports [reset_roots $tree_minimum]]
foreach name $tree_roots {
  build_buffer_tree [$block findNet $name] $tree_buffer $tree_fanout
}

# Tie nets
# Timing-driven placement buffers the two tie nets too, into trees of some 600
# buffers that carry constants. They are taken out, and the tie cell repair
# ahead of the design repair puts a tie cell beside each load, which the design
# repair then merges into ties of at most the fanout limit.
strip_tie_buffers
global_connect

# Spare cells
# The top's own logic stands in the front end alone.
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set front_end [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMin] / double($dbu) + $front_end_width}] [expr {[$core yMax] / double($dbu)}]]
set spares [insert_spares $spare_groups $spare_cycle $tie_low $spare_tie_fanout $front_end]

# Port buffers
# Each port that switches meets a buffer first, so that the level above sees one
# known load and drive at every pin. Setup repair would otherwise rebuffer a
# port net and a later repair remove the new buffer, as it did on apb_rst_n, so
# the port buffers are kept.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Repair
estimate_parasitics -placement
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_design

# Timing repair otherwise takes the trees apart again to save area, since their paths have slack.
foreach name $tree_roots {
  foreach object [lrange [tree_cone [$block findNet $name]] 1 end] {
    $object setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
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
