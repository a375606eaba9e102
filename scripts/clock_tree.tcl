# Clock insertion and skew over the whole hierarchy, flat, in functional mode

source scripts/flat_design.tcl

# Limits in ns
# Core clock skew is held over all sinks, and in shares: inside each partition, between
# the partition taps, and over the top's own sinks in the front-end region.
array set insertion_limit {core_clk 6.0 l5_clk 3.5 s_clk 3.5 apb_clk 3.5}
array set skew_limit {core_clk 0.7 l5_clk 0.5 s_clk 0.5 apb_clk 0.5}
set partition_skew_limit 0.3
set tap_skew_limit 0.2
set front_end_skew_limit 0.2

link_mode func

# Arrival at a clock pin, midway between early and late, which takes the derates out;
# empty where the clock does not arrive.
proc arrival {clock corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Sinks by clock and region
# A region is a partition instance or the front end, which holds every sink of the top.
# Registers behind a test clock mux are listed under both of its clocks; the constraints
# hold the mux, so only one clock arrives and the other is passed over.
foreach clock {core_clk l5_clk s_clk apb_clk} {
  foreach corner $corners {
    set times($clock,$corner) {}
    set blocked 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set time [arrival $clock $corner $pin]
      if {$time eq ""} {
        incr blocked
        continue
      }
      set region front_end
      regexp {^(u_search_\d+)/} [get_full_name $pin] -> region
      set kind [expr {[string match RM_* [get_property [$pin instance] ref_name]] ? "sram" : "flop"}]
      dict lappend times($clock,$corner) $region,$kind $time
    }
    puts "$clock $corner: $blocked register clock pins held to another clock"
    if {[dict size $times($clock,$corner)] == 0} {
      lappend faults "$clock $corner reaches no register"
      unset times($clock,$corner)
    }
  }
}

# Partition taps, at the first cell pins that each partition's clock input drives
foreach corner $corners {
  set taps($corner) {}
  foreach instance $partitions {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk] -filter "direction == input"]
    set loads [lmap pin $loads { expr {[get_property $pin is_hierarchical] ? [continue] : $pin} }]
    if {[llength $loads] == 0} {
      lappend faults "no clock tap found in $instance"
      continue
    }
    set arrivals [lmap pin $loads { arrival core_clk $corner $pin }]
    if {"" in $arrivals} {
      lappend faults "core_clk does not reach the tap of $instance"
      continue
    }
    dict set taps($corner) $instance [tcl::mathfunc::max {*}$arrivals]
  }
}

# Table and limits
set rows {}
proc row {clock corner region flops srams skew_limit {insertion_limit -}} {
  global faults rows
  set all [concat $flops $srams]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  set verdict ok
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend faults [format "%s %s %s skew %.3f ns over %.2f" $clock $corner $region $skew $skew_limit]
  }
  if {$insertion_limit ne "-" && $high > $insertion_limit} {
    set verdict FAIL
    lappend faults [format "%s %s insertion %.3f ns over %.1f" $clock $corner $high $insertion_limit]
  }
  set sram_span [expr {[llength $srams] ? [format "%.3f-%.3f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]] : "-"}]
  lappend rows [format "%-8s %-4s %-10s %6d %5d %7.3f %7.3f %11s %6.3f %5.2f %5s  %s" $clock $corner $region \
    [llength $flops] [llength $srams] $low $high $sram_span $skew $skew_limit $insertion_limit $verdict]
}

foreach clock {core_clk l5_clk s_clk apb_clk} {
  foreach corner $corners {
    if {![info exists times($clock,$corner)]} {
      continue
    }
    set groups $times($clock,$corner)
    set flops {}
    set srams {}
    dict for {key values} $groups {
      lassign [split $key ,] region kind
      if {$kind eq "flop"} {
        set flops [concat $flops $values]
      } else {
        set srams [concat $srams $values]
      }
    }
    row $clock $corner all $flops $srams $skew_limit($clock) $insertion_limit($clock)
    if {$clock ne "core_clk"} {
      continue
    }
    foreach region [concat front_end $partitions] {
      set region_flops [expr {[dict exists $groups $region,flop] ? [dict get $groups $region,flop] : {}}]
      set region_srams [expr {[dict exists $groups $region,sram] ? [dict get $groups $region,sram] : {}}]
      if {[llength $region_flops] == 0} {
        lappend faults "$clock $corner: no registers in $region"
        continue
      }
      row $clock $corner $region $region_flops $region_srams \
        [expr {$region eq "front_end" ? $front_end_skew_limit : $partition_skew_limit}]
    }
    if {[dict size $taps($corner)] > 0} {
      set values [dict values $taps($corner)]
      row $clock $corner taps $values {} $tap_skew_limit
    }
  }
}

set header [format "%-8s %-4s %-10s %6s %5s %7s %7s %11s %6s %5s %5s" clock corner region flops srams \
  first last "sram span" skew limit insertion]
set text [join [concat [list $header] $rows] \n]
puts $text
foreach corner $corners {
  dict for {instance time} $taps($corner) {
    puts [format "tap %-4s %-10s %6.3f ns" $corner $instance $time]
  }
}
set file [open $out/clock_tree.txt w]
puts $file $text
close $file
if {[llength $faults] > 0} {
  puts "FAIL clock tree: [join $faults {; }]"
  exit 1
}
puts "PASS clock tree"
