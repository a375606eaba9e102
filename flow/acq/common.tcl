# Procedures shared by the top's stages from the clock tree on

# The kit at each corner with the partition's routed views, which carry its own tree
proc open_top_stage {name corners} {
  global threads partition_views partition_timing
  read_kit_corners $corners
  set_thread_count $threads
  read_lef [lindex $partition_views 0]
  foreach corner $corners {
    read_liberty -corner $corner ${partition_timing}_$corner.lib
  }
  read_db $::env(BUILD)/$name.odb
  read_constraints $::env(SDC)
}

# Every endpoint must be constrained. Input ports that no cell reads (apb_paddr[1:0]) are
# reported as endpoints once their delay names a reference pin of the tree, though they
# start no path, so they alone are let through.
proc check_top_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set faults {}
  set listing 0
  foreach line [split $messages \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set port [[ord::get_db_block] findBTerm $name]
      if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]] > 0} {
        lappend faults $name
      }
    } else {
      set listing 0
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconstrained endpoints: [lrange $faults 0 9]"
  }
}

# Insertion and skew of a clock with test_mode held at 0 or 1, with registers, SRAM clock
# pins and partition taps apart: {corner {low high taps}}, low and high over registers and SRAMs.
# The flow's constraints leave test_mode free, where a register behind a test clock mux
# shows both clocks and the arrivals mix them.
proc report_top_clock_tree {clock corners test_mode} {
  set_case_analysis $test_mode [get_ports test_mode]
  set arrivals [clock_arrivals $clock $corners]
  unset_case_analysis [get_ports test_mode]
  set summary {}
  dict for {corner kinds} $arrivals {
    set registers [dict values [dict get $kinds registers]]
    set srams {}
    set taps {}
    if {[dict exists $kinds srams]} {
      dict for {pin time} [dict get $kinds srams] {
        if {[string match u_search_* $pin]} {
          lappend taps $time
        } else {
          lappend srams $time
        }
      }
    }
    set all [concat $registers $srams]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set line [format "clock %s %s, test_mode %d: %d registers %.3f to %.3f ns (mean %.3f)" \
      $clock $corner $test_mode [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
    if {[llength $srams] > 0} {
      append line [format ", %d SRAM pins %.3f to %.3f" [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
    if {[llength $taps] > 0} {
      append line [format ", %d partition taps %.3f to %.3f" [llength $taps] [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps]]
    }
    puts "$line, skew [format %.3f [expr {$high - $low}]] ns"
    dict set summary $corner [list $low $high $taps]
  }
  return $summary
}

# Each tree within its insertion and skew limits; the taps are held to their own skew limit.
proc check_top_clock_trees {corners} {
  global clock_insertion clock_skew tap_skew
  set faults {}
  foreach {clock test_mode} {core_clk 0 core_clk 1 l5_clk 0 s_clk 0 apb_clk 0} {
    dict for {corner span} [report_top_clock_tree $clock $corners $test_mode] {
      lassign $span low high taps
      if {$high > $clock_insertion($clock)} {
        lappend faults [format "%s %s insertion %.3f ns over %.1f" $clock $corner $high $clock_insertion($clock)]
      }
      if {$high - $low > $clock_skew($clock)} {
        lappend faults [format "%s %s skew %.3f ns over %.2f" $clock $corner [expr {$high - $low}] $clock_skew($clock)]
      }
      if {[llength $taps] > 0 && [tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps] > $tap_skew} {
        lappend faults [format "%s %s taps %.3f ns apart, over %.2f" $clock $corner \
          [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] $tap_skew]
      }
    }
  }
  if {[llength $faults] > 0} {
    error "clock trees: [join $faults {; }]"
  }
}

# Front-end skew balance on extracted wires
# The tree is built on estimated wires, and the branches of long wire come out
# late once routed. Sinks are read in both values of test_mode, because the band
# registers and ring SRAMs join core_clk only in test mode, behind their clock
# muxes, and come out early. Each leaf buffer of the top's own core_clk sinks whose
# earliest sink lies more than the target below the latest gets buffers ahead of
# it at the slow corner, as many as its own latest sink allows with 0.4 of a
# buffer's delay to spare, since one adds 0.09 to 0.13 ns. The leaf itself
# keeps its size, since a smaller one breaks the clock slew limit. Returns the
# cells that changed.
proc balance_front_end {target step} {
  set modes {}
  foreach test_mode {0 1} {
    set_case_analysis $test_mode [get_ports test_mode]
    lappend modes [dict get [clock_arrivals core_clk slow] slow]
    unset_case_analysis [get_ports test_mode]
  }

  set leaves {}
  set latest 0.0
  foreach arrivals $modes {
    dict for {kind pins} $arrivals {
      dict for {pin time} $pins {
        if {[string match u_search_* $pin]} {
          continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
        set name [get_full_name [$driver instance]]
        if {[dict exists $leaves $name]} {
          lassign [dict get $leaves $name] low high
          dict set leaves $name [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
        } else {
          dict set leaves $name [list $time $time]
        }
        set latest [expr {max($latest, $time)}]
      }
    }
  }

  set block [ord::get_db_block]
  set changed {}
  dict for {name span} $leaves {
    lassign $span low high
    set need [expr {$latest - $target - $low}]
    set room [expr {$latest - $high}]
    set count [expr {min(3, round($need / $step), int($room / (1.4 * $step)))}]
    if {$count < 1} {
      continue
    }
    set cell [get_property [get_cells $name] ref_name]
    if {![string match sg13g2_buf_* $cell]} {
      puts [format "skew balance: %s %.3f to %.3f ns, left: not a clock buffer" $name $low $high]
      continue
    }
    set box [[$block findInst $name] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    set input [get_pins $name/A]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $input -location $location \
        -buffer_name skew_buf -net_name skew_net]
      lappend changed [get_full_name $buffer]
      set input [get_pins [get_full_name $buffer]/A]
    }
    puts [format "skew balance: %s %.3f to %.3f ns, %d buffers ahead" $name $low $high $count]
  }
  puts [format "skew balance: latest sink %.3f ns, %d buffers added over %d leaf drivers" $latest [llength $changed] [dict size $leaves]]
  return $changed
}

# Legalization of the named cells alone, on a routed layout: every other placed cell is
# locked for the time, so that its wires stay where they are.
proc legalize_alone {names} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
