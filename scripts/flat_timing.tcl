# Setup and hold of the whole hierarchy, flat, in both modes

source scripts/flat_design.tcl

set summary {}
foreach mode {func shift} {
  link_mode $mode

  # Slack by corner
  set report $out/flat_$mode.rpt
  close [open $report w]
  foreach corner $corners {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set worst [worst_slack -$side -scene $corner]
      set total [total_negative_slack -$side -scene $corner]
      set line [format "%-5s %-4s %-5s  WNS %8.3f ns  TNS %10.3f ns" $mode $corner $check $worst $total]
      puts $line
      lappend summary $line
      if {$worst < 0} {
        lappend faults [format "%s %s %s slack %.3f ns" $mode $corner $check $worst]
      }
    }
  }

  # Paths across a partition boundary
  set boundary [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]]
  if {[llength $boundary] == 0} {
    error "no partition pins in the linked design"
  }
  foreach corner $corners {
    foreach side {max min} {
      puts "$mode $corner [expr {$side eq {max} ? {setup} : {hold}}], worst paths across a partition boundary:"
      report_checks -path_delay $side -scene $corner -through $boundary -group_path_count 5 -format end
      report_checks -path_delay $side -scene $corner -through $boundary -group_path_count 5 \
        -format full_clock_expanded -fields {capacitance slew} >> $report
    }
  }

  # Worst paths anywhere
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
}

set file [open $out/flat_timing.txt w]
puts $file [join $summary \n]
close $file
if {[llength $faults] > 0} {
  puts "FAIL flat timing: [join $faults {; }]"
  exit 1
}
puts "PASS flat timing"
