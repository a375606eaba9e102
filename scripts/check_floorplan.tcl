# Holds a placed level and the flow's settings to the floorplan and scan targets
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set utilization_quiet 1
source scripts/utilization.tcl

# Targets of the plan
array set target {
  search,utilization      53.0
  search,top_layer        Metal5
  search,supply_layers    {Metal1 Metal5 TopMetal1}
  search,supply_pins      TopMetal1
  search,chains           8
  search,macro_gap        10.0
  search,columns {
    {u_ram_ping u_ram_pong} west R90
    {u_ram_code u_ram_mag}  east R270
  }
  search,sides {
    rst_in_n west  test_mode_in west  scan_en_in west  scan_in* west
    smp_in_* west  cod_in_* west  cfg_in_* west  pk_out_* west
    rst_out_n east  test_mode_out east  scan_en_out east  scan_out* east
    smp_out_* east  cod_out_* east  cfg_out_* east  pk_in_* east
    core_clk south  part_id* south
  }
  acq,utilization         52.0
  acq,top_layer           TopMetal1
  acq,supply_layers       {Metal1 TopMetal1 TopMetal2}
  acq,supply_pins         {TopMetal1 TopMetal2}
  acq,chains              8
  acq,macro_gap           10.0
  acq,columns {
    {u_band_l5.*u_ram_odd u_band_l5.*u_ram_even} middle R270
    {u_band_s.*u_ram_odd u_band_s.*u_ram_even}   middle R90
  }
  acq,sides {
    l5_clk west  l5_i* west  l5_q* west  s_clk west  s_i* west  s_q* west
    res_* north
    apb_* south  rs_* south  irq south  core_clk south  core_rst_n south  l5_rst_n south
    s_rst_n south  apb_rst_n south  test_mode south  scan_en south  scan_in* south  scan_out* south
  }
}
set level $::env(LEVEL)

set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $sram_search $sram_ring] {
  read_lef [macro_view $macro lef $sram_corner]
}
if {$level eq "acq"} {
  read_lef $::env(PARTITION)/search.lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Utilization
# The target holds after the clock tree and repair, to the whole percent. At placement
# the level may lie up to two points under it, since the tree and repair add about one.
lassign [level_utilization] percent
set goal $target($level,utilization)
set routed [string match *final.odb $::env(ODB)]
if {$routed} {
  verdict [expr {abs($percent - $goal) <= 0.5}] utilization \
    [format "%.1f%% routed, target %.0f%%" $percent $goal]
} else {
  verdict [expr {$percent <= $goal + 0.5 && $percent >= $goal - 2.0}] utilization \
    [format "%.1f%% placed, target %.0f%% after the clock tree" $percent $goal]
}

# Outline
# The top is a 4:1 strip, within 1%.
set die [$block getDieArea]
if {$level eq "acq"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect / 4.0 - 1.0) <= 0.01}] aspect \
    [format "die %.2f x %.2f um, %.3f:1, target 4:1" [um [$die dx]] [um [$die dy]] $aspect]
}

# Routing layers
set tech [ord::get_db_tech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$top_layer eq $target($level,top_layer)}] routing_layers \
  "signals up to $top_layer, target $target($level,top_layer); flow setting $signal_layers"
verdict [string match *-$target($level,top_layer) $signal_layers] routing_setting "flow setting $signal_layers"

set pin_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $target($level,supply_pins)} {
          lappend pin_faults "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend pin_faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $pin_faults] == 0}] pin_layers \
  "[llength $pin_faults] pins off their layers [lrange $pin_faults 0 4]"

set grid_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Landing pads of via stacks are not straps.
      set long [expr {max([$box getDX], [$box getDY]) > 10 * $dbu}]
      if {![$box isVia] && $long && [[$box getTechLayer] getName] ni $target($level,supply_layers)} {
        lappend grid_faults "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $grid_faults] == 0}] grid_layers \
  "[llength $grid_faults] supply wires off $target($level,supply_layers) [lrange [lsort -unique $grid_faults] 0 4]"

# Macro orientation and place
set core [$block getCoreArea]
set die [$block getDieArea]
proc find_instance {master pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *$pattern* [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

set sram [expr {$level eq "search" ? $sram_search : $sram_ring}]
foreach {names edge orientation} $target($level,columns) {
  foreach name $names {
    set inst [find_instance $sram $name]
    if {$inst eq "NULL"} {
      verdict 0 macro_$name "not found"
      continue
    }
    set box [$inst getBBox]
    # The partition's columns stand flush with the core edges. The ring columns stand side by
    # side in the middle, a channel apart, which the macro gap below judges.
    set flush [expr {$edge eq "west" ? [$box xMin] == [$core xMin] : ($edge eq "east" ? [$box xMax] == [$core xMax] : 1)}]
    verdict [expr {[$inst getOrient] eq $orientation && $flush}] macro_$name \
      "[$inst getOrient] at [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]], target $orientation on the $edge side"
  }
}

# Macro gaps
# Two SRAMs that abut break the kit's spacing rules at their seam, which sign-off never
# sees inside the black boxes, so every two macros must stand a channel apart.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# The bar is the plan's channel, not the flow's setting, which must only agree with it.
if {![info exists sram_channel] || $sram_channel != $target($level,macro_gap)} {
  verdict 0 macro_gap "sram_channel in flow/$level/settings.tcl is not the planned $target($level,macro_gap) um"
} elseif {[llength $macros] < 2} {
  verdict 0 macro_gap "[llength $macros] macros, no pair to measure"
} else {
  set smallest {}
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set a [$first getBBox]
    foreach second [lrange $macros [expr {$i + 1}] end] {
      set b [$second getBBox]
      set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      set gap [expr {hypot($dx, $dy)}]
      if {$smallest eq "" || $gap < [lindex $smallest 0]} {
        set smallest [list $gap [$first getName] [$second getName]]
      }
    }
  }
  lassign $smallest gap first second
  verdict [expr {[um $gap] >= $target($level,macro_gap) - 0.0005}] macro_gap \
    [format "smallest gap %.3f um, between %s and %s, at least %.1f um" [um $gap] $first $second $target($level,macro_gap)]
}

# SRAM supply pins
# Each Metal4 shape of an SRAM's supply pins must carry a via of the grid, or the
# macro's own metal feeds it from the others.
set grid_vias {}
foreach {name pins} {VDD {VDD! VDDARRAY!} VSS {VSS!}} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend grid_vias [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_* [$master getName]]} {
    continue
  }
  set transform [$inst getTransform]
  set joined 0
  set shapes 0
  foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        incr shapes
        foreach via $grid_vias {
          lassign $via via_net x0 y0 x1 y1
          if {$via_net eq $net && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            incr joined
            break
          }
        }
      }
    }
  }
  verdict [expr {$joined == $shapes}] sram_supply_[$inst getName] "$joined of $shapes supply pin shapes joined by the grid"
}

# Keep-outs
# No standard cell may stand in a macro's halo or inside a partition's channel.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {[string match RM_* [[$inst getMaster] getName]] ? [list $sram_halo_pin $sram_halo_side] : $partition_halo}]
  set margin_x [expr {int([lindex $halo 0] * $dbu) - 1}]
  set margin_y [expr {int([lindex $halo 1] * $dbu) - 1}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
                      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $name"
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keepouts \
  "[llength $intruders] cells inside halos [lrange $intruders 0 2]"

# Pin sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach {side ok} [list \
      west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
    if {$ok} {
      return $side
    }
  }
  return inside
}

set side_faults {}
foreach {pattern side} $target($level,sides) {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      incr count
      if {[pin_side $bterm] ne $side} {
        lappend side_faults "[$bterm getName] on [pin_side $bterm], not $side"
      }
    }
  }
  if {$count == 0} {
    lappend side_faults "no port $pattern"
  }
}
verdict [expr {[llength $side_faults] == 0}] pin_sides "[llength $side_faults] faults [lrange $side_faults 0 4]"

if {$level eq "search"} {
  set height_faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[pin_side $bterm] ne "west"} {
      continue
    }
    if {![regsub {_in(_|\[|$)} $name {_out\1} other]} {
      regsub {_out(_|\[|$)} $name {_in\1} other
    }
    set partner [$block findBTerm $other]
    if {$partner eq "NULL" || [pin_side $partner] ne "east"
        || [[[lindex [$bterm getBPins] 0] getBBox] yMin] != [[[lindex [$partner getBPins] 0] getBBox] yMin]} {
      lappend height_faults $name
    }
  }
  verdict [expr {[llength $height_faults] == 0}] pin_heights \
    "[llength $height_faults] west pins without an east partner at the same height [lrange $height_faults 0 4]"

  set clock [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - $middle)}]
  verdict [expr {[pin_side [$block findBTerm core_clk]] eq "south" && $offset <= $track_x * $dbu}] clock_pin \
    "core_clk [format %.2f [um $offset]] um from the middle of the south edge"
}

# Scan chains
# Each chain is traced from its input port through buffers and scan flops to its output port.
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  set name [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {buf|dly|inv} $name]}]
}

# A net's source, walking back through buffers and inverters: a port, or a cell
# and its output pin, and the number of inversions on the way
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none {} $inversions]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list $inst [[$driver getMTerm] getName] $inversions]
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none {} $inversions]
}

# Chains are traced back from their output port, so that functional loads on the
# same nets cannot mislead the trace.
proc trace_chain {index} {
  global block scan_masters
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [source_of $net] source pin inversions
    if {$inversions % 2} {
      return [list [lreverse $flops] "an odd number of inverters after [llength $flops] flops"]
    }
    if {$source eq "port"} {
      set fault [expr {$pin eq "scan_in\[$index\]" ? "" : "starts at port $pin"}]
      return [list [lreverse $flops] $fault]
    }
    if {$source eq "none"} {
      return [list [lreverse $flops] "open after [llength $flops] flops"]
    }
    if {[[$source getMaster] isBlock] && [string match scan_out* $pin]} {
      regsub {scan_out} $pin scan_in in_pin
      set net [[$source findITerm $in_pin] getNet]
      continue
    }
    if {[[$source getMaster] getName] ni $scan_masters || $pin ne "Q"} {
      return [list [lreverse $flops] "[$source getName]/$pin is no scan flop output"]
    }
    lappend flops $source
    set net [[$source findITerm SCD] getNet]
  }
  return [list $flops "no end"]
}

set scan_masters {}
foreach {plain scan} $scan_cells {
  lappend scan_masters $scan
}
set chained {}
set chain_faults {}
set lengths {}
for {set index 0} {$index < $target($level,chains)} {incr index} {
  lassign [trace_chain $index] flops fault
  if {$fault ne ""} {
    lappend chain_faults "chain $index: $fault"
  }
  lappend lengths [llength $flops]
  foreach flop $flops {
    lappend chained [$flop getName]
  }
  if {[llength $flops] > 0} {
    set last [[lindex $flops end] getName]
    if {$sync_first_stage ne "" && [string match $sync_first_stage $last]} {
      lappend chain_faults "chain $index ends on the synchronizer stage $last"
    }
  }
}
set scan_flops 0
set loose {}
set on_chain [lsort -unique $chained]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
if {[llength $on_chain] != [llength $chained]} {
  lappend chain_faults "a flop stands in two chains"
}
if {[llength $on_chain] != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - [llength $on_chain]}] scan flops on no chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1 + [tcl::mathfunc::max {*}$lengths] / 10} {
  lappend chain_faults "chain lengths $lengths"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
  "[llength $lengths] chains of $lengths flops, $scan_flops scan flops [lrange $chain_faults 0 4]"

puts "$failures failed"
if {$failures > 0} {
  error "floorplan check: $failures items failed"
}
