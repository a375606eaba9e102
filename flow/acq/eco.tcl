# Release 2.1 ECO on the routed top: check 3 for a disabled other band, from spare gates
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl
source flow/acq/common.tcl

set corners {slow fast}
set ::clock_tree_built 1
read_kit_corners $corners
set_thread_count $threads
read_lef [lindex $partition_views 0]
foreach corner $corners {
  read_liberty -corner $corner ${partition_timing}_$corner.lib
}
read_db $::env(START)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
add_sram_hold_margin $sram_hold_uncertainty
foreach corner $corners {
  read_spef -corner $corner $::env(START_PARASITICS)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_loads 8

# Netlist change
# An entry's check takes 3 where release 2.0 wrote 0 because the check was on and the
# other band disabled, on the close path and on the test's pass:
#   unchecked(band) = ctrl[3] & !ctrl[band ? 1 : 2]
#   close           = close_pass & !(close_mode & ctrl[4]) & unchecked(close_band)
#   test            = test_done & test_pass & unchecked(band)
#   set             = close_write ? close : test
#   next check bit  = old next bit ^ set, or set ? set : old next bit
# The old next state is 0 wherever set is 1, so an XOR or a multiplexer sets both bits,
# whichever spare lies nearer the register: the old next state comes late, and every
# micron between it and its register counts. The two write enables have no names after
# synthesis, so eco_taps.py finds them by function.
source $::env(TAPS)
global_route -start_incremental

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc register_output {name} {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return $net
    }
  }
  error "$name is not a register output"
}

proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Free spares by kind: every input still on its group's tie net
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName]] || [[$inst getMaster] getName] eq [lindex $tie_low 0]} {
    continue
  }
  set idle 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
      set idle 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set idle 0
    }
  }
  if {$idle} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {kind insts} $free {
  puts "free spares $kind: [llength $insts]"
}

# Of a signal's nets (and the nets that buffers copy them to), the one nearest a point
# that can take one more load and has no wire on the grid's layers, whose wires must
# stay. The load is connected at once, so the count stays true.
set added [dict create]
proc tap {sources point} {
  global max_loads added held_nets
  set nets {}
  foreach source $sources {
    lassign $source net polarity
    lappend nets [list $net [expr {$polarity eq "" ? "positive" : $polarity}]]
  }
  set choices {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current polarity
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [center [$iterm getInst]]
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [list [[$inst findITerm X] getNet] $polarity]
      }
    }
    set plain [string map {\\ {}} [$current getName]]
    if {[signal_loads $current] < $max_loads && $plain ni $held_nets} {
      lappend choices [list [distance $driver $point] $current $polarity]
    }
  }
  if {[llength $choices] == 0} {
    error "[[lindex $nets 0 0] getName]: no copy with room for a load"
  }
  lassign [lindex [lsort -integer -index 0 $choices] 0] reach chosen polarity
  dict incr added [$chosen getName]
  return [list $chosen $polarity]
}

# Gates, from the check registers back to the sources, a level at a time. Each takes the
# nearest free spare of its kind to the middle of its loads (a register's pin, or gates
# already placed). Within a level the gate whose nearest spare lies farthest goes first,
# so that no gate is left with a distant one while others took spares they could spare.
set gates {}
set place [dict create]
set output [dict create]
proc nearest {kinds point} {
  global free
  set best ""
  foreach kind $kinds {
    foreach inst [dict get $free $kind] {
      set reach [distance [center $inst] $point]
      if {$best eq "" || $reach < $best_reach} {
        set best $inst
        set best_reach $reach
      }
    }
  }
  if {$best eq ""} {
    error "no free $kinds"
  }
  list $best $best_reach
}

proc place_level {specs} {
  global gates place output free used block
  set waiting {}
  foreach spec $specs {
    lassign $spec name kind loads
    set points {}
    foreach load $loads {
      if {[dict exists $place $load]} {
        lappend points [center [dict get $place $load]]
      } else {
        lappend points [center [$load getInst]]
      }
    }
    lappend waiting [list $name $kind $points]
  }
  while {[llength $waiting] > 0} {
    set pick -1
    foreach index [lsearch -all $waiting *] {
      lassign [lindex $waiting $index] name kind points
      lassign [nearest $kind [middle $points]] inst reach
      if {$pick < 0 || $reach > $pick_reach} {
        set pick $index
        set pick_reach $reach
        set pick_inst $inst
      }
    }
    lassign [lindex $waiting $pick] name kind points
    set waiting [lreplace $waiting $pick $pick]
    set kind [[$pick_inst getMaster] getName]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $pick_inst]
    lappend used $pick_inst
    dict set place $name $pick_inst
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set output $name $net
    lappend gates [list $name $pick_inst $points]
  }
}

set entries {0 1 2 3 4 5 6 7}
set level {}
foreach entry $entries {
  foreach bit {0 1} {
    foreach iterm [[register_output "u_table.check\[$entry\]\[$bit\]"] getITerms] {
      if {[$iterm isOutputSignal]} {
        set d_pin($entry,$bit) [[$iterm getInst] findITerm D]
      }
    }
    lappend level [list eco_check_${entry}_$bit {sg13g2_xor2_1 sg13g2_mux2_1} [list $d_pin($entry,$bit)]]
  }
}
place_level $level
place_level [lmap entry $entries {list eco_set_$entry sg13g2_mux2_1 [list eco_check_${entry}_0 eco_check_${entry}_1]}]
place_level [lmap entry $entries {list eco_test_$entry sg13g2_mux2_1 [list eco_set_$entry]}]
place_level [lmap entry $entries {list eco_test_band_$entry sg13g2_mux2_1 [list eco_test_$entry]}]
place_level [list [list eco_close sg13g2_mux2_1 [lmap entry $entries {string cat eco_set_ $entry}]]]
place_level [list [list eco_close_pass sg13g2_mux2_1 {eco_close}] [list eco_close_no_test sg13g2_nand2_1 {eco_close}]]
place_level [list [list eco_close_unchecked sg13g2_mux2_1 {eco_close_pass}]]
place_level [lmap band {l5 s} {list eco_test_${band}_buffered sg13g2_buf_2 [lmap entry $entries {string cat eco_test_band_ $entry}]}]
place_level [lmap band {l5 s} {list eco_test_$band sg13g2_mux2_1 [list eco_test_${band}_buffered]}]
place_level [lmap band {l5 s} {list eco_unchecked_$band sg13g2_mux2_1 [list eco_close_unchecked eco_test_$band]}]

# Wiring
# A pin named here is lifted off its tie net and put on the signal; a pin left out stays
# tied low. A source is a new gate's name, a net that is tapped at its nearest copy, or
# {net NET} for a net taken as it is.
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc wire {name connections} {
  global place output
  set inst [dict get $place $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect [dict get $output $name]
  touch [dict get $output $name]
  foreach {pin source} $connections {
    if {[dict exists $output $source]} {
      set net [dict get $output $source]
    } elseif {[lindex $source 0] eq "net"} {
      set net [lindex $source 1]
    } else {
      set net [lindex [tap [list $source] [center $inst]] 0]
    }
    set iterm [$inst findITerm $pin]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch 1
}

# A write enable's tap: of its proved nets with room for a load and no wire on the grid's
# layers, the one whose signal arrives first at the slow corner. The enables come late,
# and their copies deep in buffer trees come up to 3 ns later than the first.
proc enable_tap {name entry} {
  global taps max_loads held_nets
  set best ""
  foreach candidate $taps($name,$entry) {
    lassign $candidate name_of_net polarity
    set net [find_net $name_of_net]
    if {[signal_loads $net] >= $max_loads || $name_of_net in $held_nets} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max]
        set slew [get_property $pin slew_max]
      }
    }
    if {$best eq "" || $arrival < $best_arrival} {
      set best [list $net $polarity $driver $slew]
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "entry $entry: no $name tap with room for a load"
  }
  puts [format "entry %d %s: %s %s, arrival %.2f ns, slew %.2f ns" $entry $name [[lindex $best 0] getName] \
    [lindex $best 1] $best_arrival [lindex $best 3]]
  return $best
}

# Sources
set ctrl1 [register_output "u_host.u_regs.ctrl\[1\]"]
set ctrl2 [register_output "u_host.u_regs.ctrl\[2\]"]
set ctrl3 [register_output "u_host.u_regs.ctrl\[3\]"]
set ctrl4 [register_output "u_host.u_regs.ctrl\[4\]"]
set test_pass [register_output u_bumpjump.test_pass]
set close_band [register_output u_table.close_band]
set close_pass [register_output u_table.close_pass]
set close_mode [register_output u_table.close_mode]

# Write enables, chosen before any load is added
# An enable whose slew is over 0.5 ns at the slow corner has a weak driver, which a few
# hundred microns more wire would take past the 2.5 ns slew limit and slow its own loads.
# It is copied by the nearest free gate to its driver that can pass it on, which then
# drives the long wire: a buffer, an XOR with its other input left tied low, or an
# inverter, or a NOR or XNOR so tied, which give the complement.
set weak_slew 0.5
set copies {sg13g2_buf_2 sg13g2_xor2_1 sg13g2_inv_1 sg13g2_nor2_1 sg13g2_xnor2_1}
set complements {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_xnor2_1}
foreach entry $entries {
  foreach name {test_done close_write} {
    lassign [enable_tap $name $entry] net polarity driver slew
    if {$slew > $weak_slew} {
      place_level [list [list eco_${name}_$entry $copies [list $driver]]]
      wire eco_${name}_$entry [list A [list net $net]]
      set net [dict get $output eco_${name}_$entry]
      if {[[[dict get $place eco_${name}_$entry] getMaster] getName] in $complements} {
        set polarity [expr {$polarity eq "positive" ? "negative" : "positive"}]
      }
    }
    set enable($name,$entry) [list $net $polarity]
  }
}

# Shared terms
wire eco_unchecked_l5 [list S $ctrl2 A0 $ctrl3]
wire eco_unchecked_s [list S $ctrl1 A0 $ctrl3]
wire eco_test_l5 [list S $test_pass A1 eco_unchecked_l5]
wire eco_test_s [list S $test_pass A1 eco_unchecked_s]
wire eco_test_l5_buffered [list A eco_test_l5]
wire eco_test_s_buffered [list A eco_test_s]
wire eco_close_unchecked [list S $close_band A0 eco_unchecked_l5 A1 eco_unchecked_s]
wire eco_close_pass [list S $close_pass A1 eco_close_unchecked]
wire eco_close_no_test [list A $close_mode B $ctrl4]
wire eco_close [list S eco_close_no_test A1 eco_close_pass]

# Each entry
# An enable of either polarity selects, with the data inputs swapped for a complement.
foreach entry $entries {
  wire eco_test_band_$entry [list S [register_output "u_table.band\[$entry\]"] \
    A0 eco_test_l5_buffered A1 eco_test_s_buffered]
  lassign $enable(test_done,$entry) net polarity
  wire eco_test_$entry [list S [list net $net] [expr {$polarity eq "positive" ? "A1" : "A0"}] eco_test_band_$entry]
  lassign $enable(close_write,$entry) net polarity
  set inputs [expr {$polarity eq "positive" ? [list A1 eco_close A0 eco_test_$entry] : [list A0 eco_close A1 eco_test_$entry]}]
  wire eco_set_$entry [concat [list S [list net $net]] $inputs]
  foreach bit {0 1} {
    set old [$d_pin($entry,$bit) getNet]
    touch $old
    $d_pin($entry,$bit) disconnect
    $d_pin($entry,$bit) connect [dict get $output eco_check_${entry}_$bit]
    if {[[[dict get $place eco_check_${entry}_$bit] getMaster] getName] eq "sg13g2_xor2_1"} {
      wire eco_check_${entry}_$bit [list A [list net $old] B eco_set_$entry]
    } else {
      wire eco_check_${entry}_$bit [list S eco_set_$entry A0 [list net $old] A1 eco_set_$entry]
    }
  }
}

# Spares used, with the distance from each to the middle of its loads
set file [open $::env(BUILD)/eco_spares.txt w]
set longest 0
foreach record $gates {
  lassign $record name inst points
  set reach [expr {double([distance [center $inst] [middle $points]]) / $dbu}]
  set longest [expr {max($longest, $reach)}]
  lassign [center $inst] x y
  puts $file [format "%-22s %-18s %-16s %8.1f %8.1f %7.1f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reach]
}
close $file
puts "spares used: [llength $used]"
puts [format "longest distance from a spare to its loads: %.1f um" $longest]
set file [open $::env(BUILD)/eco_taps.txt w]
dict for {name count} $added {
  puts $file "$name +$count loads"
}
close $file
save_stage eco_1_netlist

# Routing
# Every touched net loses its wires and is routed again: the new nets, the tapped ones,
# the old next-state nets and the tie nets whose inputs were lifted.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
set file [open $::env(BUILD)/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
# The new wires stay below the grid's straps. The router also moves neighbours of the
# new wires, so every net with wires on TopMetal1 or TopMetal2 is held while it routes:
# its wire is set aside and the net made special for the time, with a copy of its shapes
# as special wires, which the router neither moves nor crosses. TopMetal1 and TopMetal2
# then stay as released.
set_routing_layers -signal Metal1-Metal5 -clock $clock_layers
global_route -end_incremental

set held {}
set shape [odb::dbShape]
foreach name $held_nets {
  set net [find_net $name]
  if {[dict exists $touched [$net getName]]} {
    error "held net $name is touched"
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held [list $net $special $wire]
}
puts "nets held: [llength $held]"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(BUILD)/eco_2_route_drc.rpt -verbose 1
foreach record $held {
  lassign $record net special wire
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations; see eco_2_route_drc.rpt"
}
save_stage eco_2_route

# Checks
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
