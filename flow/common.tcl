# Procedures shared by every stage of both levels

proc read_kit {} {
  global tech_lef cell_lef slow_lib sram_search sram_ring sram_corner threads partition_views
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro [list $sram_search $sram_ring] {
    read_lef [macro_view $macro lef $sram_corner]
  }
  read_liberty $slow_lib
  foreach macro [list $sram_search $sram_ring] {
    read_liberty [macro_view $macro lib $sram_corner]
  }
  if {[info exists partition_views]} {
    lassign $partition_views lef lib
    read_lef $lef
    read_liberty $lib
  }
}

# A tool's own steps stand in hook scripts, sourced at the level of the stage script.
proc run_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
  }
}

# The kit at several corners, each with its cells and SRAMs
proc read_kit_corners {corners} {
  global tech_lef cell_lef sram_search sram_ring sram_corner threads_large corner_cells corner_srams
  set_thread_count $threads_large
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro [list $sram_search $sram_ring] {
    read_lef [macro_view $macro lef $sram_corner]
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $corner_cells($corner)
    foreach macro [list $sram_search $sram_ring] {
      read_liberty -corner $corner [macro_view $macro lib $corner_srams($corner)]
    }
  }
}

proc open_stage_corners {name corners} {
  read_kit_corners $corners
  read_db $::env(BUILD)/$name.odb
  read_constraints $::env(SDC)
}

# Every object that the constraints name must exist, or the run stops.
proc read_constraints {sdc} {
  global rc_file dont_use
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line {(not found|does nothing)} $messages]
  if {$misses > 0} {
    error "$misses constraints match nothing in $sdc"
  }
  source $rc_file
  set_dont_use $dont_use
}

proc open_stage {name} {
  read_kit
  read_db $::env(BUILD)/$name.odb
  read_constraints $::env(SDC)
}

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
  write_def $::env(BUILD)/$name.def
}

proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $messages -> verb count]} {
    error "$count unconstrained endpoints"
  }
}

# Macros must lie inside the core on the manufacturing grid, fixed, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {$other ne $inst
          && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
          && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin must sit on a supply net, and each supply net must hold together.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not on a supply net"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# Each SRAM's read data goes straight into a register, which is placed in front
# of its pin and held there through global placement: the access time leaves
# about 1.2 ns, and the placer alone drew these registers up to 1 mm away.
proc place_read_registers {halo} {
  global row_height site_width
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set row [expr {int($row_height * $dbu)}]
  set site [expr {int($site_width * $dbu)}]
  set gap [expr {int($halo * $dbu)}]
  set taken [dict create]
  set count 0
  foreach macro [$block getInsts] {
    if {![string match RM_* [[$macro getMaster] getName]]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set register NULL
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          set register [$load getInst]
        }
      }
      if {$register eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set width [[$register getMaster] getWidth]
      set east [expr {abs($x - [$box xMax]) < abs($x - [$box xMin])}]
      set step [expr {$east ? $width + $site : -($width + $site)}]
      set column [expr {$east ? [$box xMax] + $gap : [$box xMin] - $gap - $width}]
      set column [expr {[$core xMin] + (($column - [$core xMin]) / $site) * $site}]
      set level [expr {round(double($y - [$core yMin]) / $row)}]
      for {set tries 0} {[dict exists $taken $level,$column]} {incr tries} {
        set level [expr {$level + ($tries % 2 ? $tries : -$tries)}]
        if {$tries % 4 == 3} {
          set column [expr {$column + $step}]
        }
      }
      dict set taken $level,$column 1
      $register setLocation $column [expr {[$core yMin] + $level * $row}]
      $register setPlacementStatus FIRM
      incr count
    }
  }
  puts "read registers: $count placed beside their SRAMs"
}

proc release_read_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Clock arrival, the midpoint of early and late, of each register and SRAM
# clock pin at each corner: {corner {registers {pin time ...} srams {pin time ...}}}
proc clock_arrivals {clock corners} {
  set found {}
  set head "($clock ^) r "
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}]
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set found $corner $kind [get_full_name $pin] [expr {($early + $late) / 2}]
      }
    }
  }
  return $found
}

# Skew and insertion of the tree at each corner, registers and SRAMs together
proc report_clock_tree {clock corners} {
  set summary {}
  dict for {corner kinds} [clock_arrivals $clock $corners] {
    set registers [dict values [dict get $kinds registers]]
    set srams [expr {[dict exists $kinds srams] ? [dict get $kinds srams] : {}}]
    set all [concat $registers [dict values $srams]]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock %s %s: insertion %.3f to %.3f ns, skew %.3f ns, register mean %.3f ns over %d registers" \
      $clock $corner $low $high [expr {$high - $low}] $mean [llength $registers]]
    dict for {pin time} $srams {
      puts [format "clock %s %s: %s at %.3f ns, %+.3f ns from the register mean" $clock $corner $pin $time [expr {$time - $mean}]]
    }
    dict set summary $corner [list $low $high $mean]
  }
  return $summary
}

# The partition's share of the skew budget holds registers and SRAMs together.
proc check_clock_tree {clock corners limit} {
  dict for {corner span} [report_clock_tree $clock $corners] {
    lassign $span low high
    if {$high - $low > $limit} {
      error [format "clock %s skew %.3f ns at %s, over %.3f ns" $clock [expr {$high - $low}] $corner $limit]
    }
  }
}

# Hold into the SRAMs gets more margin than elsewhere: a hold uncertainty of
# its own on each SRAM clock pin, which the repair and reports then meet.
proc add_sram_hold_margin {uncertainty} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[string match *_CLK [get_property $pin lib_pin_name]]} {
          lappend pins $pin
        }
      }
    }
  }
  set_clock_uncertainty -hold $uncertainty $pins
  puts "hold uncertainty [format %.3f $uncertainty] ns on [llength $pins] SRAM clock pins"
}

# Setup and hold at each corner, area and utilization
proc report_stage {report corners} {
  set text {}
  foreach corner $corners {
    foreach side {max min} {
      append text [format "%s %s: worst %.3f ns, total %.3f ns\n" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
  }
  puts -nonewline $text
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area
  report_design_area >> $report
}

# A diode cell on each input port's net, at its pin, for the legalizer to place.
proc protect_input_ports {diode} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $sources} {
      continue
    }
    set inst [odb::dbInst_create $block $master "port_diode_$count"]
    [$inst findITerm A] connect $net
    lassign [$bterm getFirstPinLocation] ok x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "port diodes: $count"
}

# Offset of the vertical straps that cross the SRAMs
# Turned a quarter, an SRAM's short VDD! pins run east-west across a band only
# 39 to 47 um wide at one side of the macro, which straps at the core's pitch
# can miss. The offset returned puts a VDD strap well inside every such band.
# pdngen centres the first (ground) strap at the offset from the core's west edge.
proc sram_strap_offset {pitch width} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set bands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    set transform [$inst getTransform]
    set macro_width [expr {[[$inst getBBox] getDX] / double($dbu)}]
    set x0 {}
    set x1 {}
    foreach mpin [[$master findMTerm VDD!] getMPins] {
      foreach shape [$mpin getGeometry] {
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        set length [expr {[$box dx] / double($dbu)}]
        if {$length < [expr {$macro_width - 1.0}] && [$box dx] > [$box dy]} {
          lappend x0 [expr {[$box xMin] / double($dbu)}]
          lappend x1 [expr {[$box xMax] / double($dbu)}]
        }
      }
    }
    if {[llength $x0] > 0} {
      lappend bands [list [$inst getName] [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
    }
  }

  # Widest margin of the worst band, on a 0.1 um step
  set best_offset 0.0
  set best_margin -1.0
  for {set step 0} {$step * 0.1 < $pitch} {incr step} {
    set offset [expr {$step * 0.1}]
    set worst 1e9
    foreach band $bands {
      lassign $band name left right
      set first [expr {$core_x0 + $offset + $pitch / 2.0}]
      set count [expr {floor((($left + $right) / 2.0 - $first) / $pitch)}]
      set margin -1e9
      foreach k [list $count [expr {$count + 1}]] {
        set centre [expr {$first + $k * $pitch}]
        set inside [expr {min($centre - $width / 2.0 - $left, $right - $centre - $width / 2.0)}]
        set margin [expr {max($margin, $inside)}]
      }
      set worst [expr {min($worst, $margin)}]
    }
    if {$worst > $best_margin + 1e-6} {
      set best_margin $worst
      set best_offset $offset
    }
  }
  if {$best_margin < 2.0} {
    error "no strap offset leaves 2 um inside every SRAM's VDD! band (best [format %.2f $best_margin] um)"
  }
  puts [format "strap offset %.1f um: a VDD strap lies at least %.1f um inside the VDD! band of %d SRAMs" \
    $best_offset $best_margin [llength $bands]]
  return $best_offset
}

# Buffers and tie nets
proc is_buffer {inst} {
  regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

# Loads past the buffers of a net, which are taken out and their loads joined to the net
proc strip_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      lappend loads $iterm
      continue
    }
    set output [$inst findITerm X]
    set inner [$output getNet]
    odb::dbInst_destroy $inst
    if {$inner eq "NULL"} {
      continue
    }
    foreach load [strip_buffers $inner] {
      $load disconnect
      $load connect $net
      lappend loads $load
    }
    odb::dbNet_destroy $inner
  }
  return $loads
}

# Timing-driven placement buffers the tie nets too, although they carry constants.
# Each tie net loses its buffers, and its loads are listed.
proc strip_tie_buffers {} {
  global tie_high tie_low
  set tie_cells [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]] ? $inst : [continue]}
  }]
  foreach inst $tie_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        puts "tie net [[$iterm getNet] getName]: [llength [strip_buffers [$iterm getNet]]] loads"
      }
    }
  }
}

# Loads of a net and the buffers on the way to them: {loads buffers}
proc loads_through_buffers {net} {
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst] || [[$inst findITerm X] getNet] eq "NULL"} {
      incr loads
      continue
    }
    lassign [loads_through_buffers [[$inst findITerm X] getNet]] inner_loads inner_buffers
    incr loads $inner_loads
    incr buffers [expr {$inner_buffers + 1}]
  }
  return [list $loads $buffers]
}

# Tie cells of each kind, the most loads behind one and the buffers on their nets.
# Spare ties, under dont_touch, are counted apart.
proc report_tie_nets {} {
  global tie_high tie_low
  set masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
  foreach kind [concat $masters spare] {
    set cells($kind) 0
    set buffers($kind) 0
    set worst($kind) {none 0 0}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $masters} {
      continue
    }
    set kind [expr {[$inst isDoNotTouch] ? "spare" : $master}]
    incr cells($kind)
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [loads_through_buffers [$iterm getNet]] loads count
      incr buffers($kind) $count
      if {$loads > [lindex $worst($kind) 1]} {
        set worst($kind) [list [[$iterm getNet] getName] $loads $count]
      }
    }
  }
  foreach kind [concat $masters spare] {
    lassign $worst($kind) name loads count
    puts [format "tie cells %s: %d, %d buffers on their nets, most loads %d on %s through %d buffers" \
      $kind $cells($kind) $buffers($kind) $loads $name $count]
  }
}

# Spare cells
# Places for count groups of the given width (DBU), spread evenly over the rows of a
# region {x0 y0 x1 y1} in microns, clear of blockages: {pitch {x y orient} ...}
proc spare_places {count width region} {
  global site_width
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set site [expr {round($site_width * $dbu)}]
  lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1

  # Row pieces inside the region, by height
  set rows [dict create]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $x0)}]
    set right [expr {min([$box xMax], $x1)}]
    if {$right - $left < $width || [$box yMin] < $y0 || [$box yMax] > $y1} {
      continue
    }
    dict lappend rows [$box yMin] [list $left $right [$row getOrient] [$box dy]]
    set area [expr {$area + double($right - $left) * [$box dy]}]
  }
  set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set heights [lsort -integer [dict keys $rows]]
  if {[llength $heights] == 0} {
    error "no rows for spare cells in [join $region { }]"
  }

  # A staggered grid, drawn closer until enough of its points land on free rows
  set pitch [expr {sqrt($area / $count)}]
  while {1} {
    if {$pitch < $width} {
      error "no room for $count spare groups in [join $region { }]"
    }
    set places {}
    set line 0
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      set row_y [lindex $heights [expr {max(0, [lsearch -integer -bisect $heights [expr {round($y)}]])}]]
      incr line
      if {round($y) < $row_y || round($y) >= $row_y + [lindex [dict get $rows $row_y] 0 3]} {
        continue
      }
      set start [expr {$x0 + ($line % 2 ? $pitch : $pitch / 2)}]
      for {set x $start} {$x < $x1} {set x [expr {$x + $pitch}]} {
        set x_site [expr {[$core xMin] + ((round($x) - [$core xMin]) / $site) * $site}]
        foreach piece [dict get $rows $row_y] {
          lassign $piece left right orient height
          if {$x_site < $left || $x_site + $width > $right} {
            continue
          }
          set free 1
          foreach box $blockages {
            if {$x_site < [$box xMax] && [$box xMin] < $x_site + $width && $row_y < [$box yMax] && [$box yMin] < $row_y + $height} {
              set free 0
            }
          }
          if {$free} {
            lappend places [list $x_site $row_y $orient]
          }
        }
      }
    }
    if {[llength $places] >= $count} {
      break
    }
    set pitch [expr {$pitch * 0.97}]
  }

  # An even choice of count places, in the order of the grid
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $places [expr {$index * [llength $places] / $count}]]
  }
  return [list [expr {$pitch / $dbu}] $chosen]
}

# Groups of spare gates, the groups of the cycle in turn, each with its inputs on a
# tie cell of its own and its outputs open. Every spare, tie cell and tie net is put
# under dont_touch once wired, so that repair and the later stages keep them, and the
# legalizer moves them onto free sites. The region defaults to the core.
proc insert_spares {count cycle tie fanout {region {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $tie tie_name tie_pin
  if {[llength $region] == 0} {
    set core [$block getCoreArea]
    set region [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  }

  # Widest group, and no more inputs in any than the tie cell may drive
  set width 0
  foreach group $cycle {
    set group_width [[$db findMaster $tie_name] getWidth]
    set inputs 0
    foreach name $group {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "no cell $name for the spares"
      }
      incr group_width [$master getWidth]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    }
    if {$inputs > $fanout} {
      error "spare group {$group} has $inputs inputs, more than a tie cell's $fanout"
    }
    set width [expr {max($width, $group_width)}]
  }

  lassign [spare_places $count $width $region] pitch places
  set kinds [dict create]
  set index 0
  foreach place $places {
    lassign $place x y orient
    set group [lindex $cycle [expr {$index % [llength $cycle]}]]
    set cells {}
    foreach name [concat $tie_name $group] {
      set inst [odb::dbInst_create $block [$db findMaster $name] spare_${index}_[regsub {^sg13g2_} $name {}]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend cells $inst
      dict incr kinds $name
    }
    set net [odb::dbNet_create $block spare_${index}_low]
    [[lindex $cells 0] findITerm $tie_pin] connect $net
    foreach inst [lrange $cells 1 end] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    foreach object [concat $cells $net] {
      $object setDoNotTouch 1
    }
    incr index
  }
  global_connect
  puts [format "spare cells: %d groups at a pitch of %.0f um in %.1f %.1f %.1f %.1f um" $count $pitch {*}$region]
  dict for {name number} $kinds {
    puts "spare cells $name: $number"
  }
  return $kinds
}

# Every spare, tie cell and tie net must still stand, under dont_touch and placed.
proc check_spares {kinds} {
  set block [ord::get_db_block]
  set found [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    dict incr found [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {} : { without dont_touch}}]"
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
      lappend faults "net [$net getName] without dont_touch"
    }
  }
  dict for {name number} [dict merge [dict map {name number} $found {expr 0}] $kinds] {
    set there [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$there != $number} {
      lappend faults "$there of $number $name"
    }
  }
  if {[llength $faults] > 0} {
    error "spare cells lost or loose: [join [lrange $faults 0 9] {; }]"
  }
  puts "spare cells: [tcl::mathop::+ {*}[dict values $kinds]] in place under dont_touch"
}
