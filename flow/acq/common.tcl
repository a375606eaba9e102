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
