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
