# Constraints of one level and mode with every value resolved, on the final layout

source flow/settings.tcl
source flow/common.tcl

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

# Layout at every corner
# The port budgets name the register nearest the mean clock arrival at every
# corner loaded, so all three are loaded and one file serves them all.
set level $::env(LEVEL)
set mode $::env(MODE)
set corners {slow typ fast}
read_kit_corners $corners
set_thread_count $threads
if {$level eq "acq"} {
  source flow/acq/settings.tcl
  read_lef [input_file $::env(PARTITION)/$partition.lef]
  foreach corner $corners {
    read_liberty -corner $corner [input_file $::env(PARTITION)/${partition}_$corner.lib]
  }
}
read_db [input_file $::env(ODB)]

# Parasitics, as {slow FILE typ FILE fast FILE}
proc read_parasitics {} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner [input_file [dict get $::env(PARASITICS) $corner]]
  }
}

# Constraints on the tree as built
# The budgets ask for clock arrivals while the constraints are read, so the
# parasitics come first, and again afterwards for the nets whose reduced
# models the timer kept from before the loads were set.
read_parasitics
set ::clock_tree_built 1
read_constraints [input_file $::env(SDC)]
set_propagated_clock [all_clocks]
read_parasitics

# Worst slack of all paths, of paths from the inputs and of paths to the outputs
proc worst {side corner args} {
  set ends [find_timing_paths -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

set figures {}
foreach corner {slow fast} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    dict set figures "$corner $check all" [worst $side $corner]
    dict set figures "$corner $check inputs" [worst $side $corner -from [all_inputs -no_clocks]]
    dict set figures "$corner $check outputs" [worst $side $corner -to [all_outputs]]
  }
}

proc constraint_lines {file} {
  set lines {}
  foreach line [split [read [set channel [open $file]]] \n] {
    if {![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# Resolve: write the constraints as the timer holds them, and the figures
if {[info exists ::env(OUT)]} {
  write_sdc -digits 6 $::env(OUT)
  set channel [open $::env(FIGURES) w]
  dict for {name value} $figures {
    puts $channel [list $name $value]
  }
  close $channel

  # Each reference register against its clock's mean arrival
  set references {}
  foreach line [constraint_lines $::env(OUT)] {
    if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $pin $clock
    }
  }
  dict for {pin clock} $references {
    set offsets {}
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
      set head "($clock ^) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin"
      }
      set mean [mean_clock_arrival $clock $corner]
      lappend offsets [format "%s %.3f ns (%+.4f)" $corner [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
    }
    puts "$level $mode reference of $clock: $pin at [join $offsets {, }] from the mean"
  }
  dict for {name value} $figures {
    puts [format "%s %s %-20s %s ns" $level $mode $name $value]
  }
  puts "resolved $::env(SDC) into $::env(OUT)"
  exit 0
}

# Check: the same figures as the original, and the same constraints written back
set expected {}
foreach line [split [string trim [read [set channel [open [input_file $::env(FIGURES)]]]]] \n] {
  dict set expected [lindex $line 0] [lindex $line 1]
}
close $channel

set faults {}
puts [format "%-6s %-5s %-5s %-5s %-7s  %9s  %9s" level mode corner check paths original resolved]
dict for {name value} $figures {
  set original [dict get $expected $name]
  puts [format "%-6s %-5s %-5s %-5s %-7s  %9s  %9s" $level $mode {*}$name $original $value]
  if {$value ne $original} {
    lappend faults "$name slack $value ns against $original ns"
  }
}

set written $::env(BUILD)/[file tail $::env(SDC)].written
write_sdc -digits 6 $written
set expected_lines [constraint_lines [input_file $::env(EXPECT)]]
set written_lines [constraint_lines $written]
set differences 0
foreach line $written_lines other $expected_lines {
  if {$line ne $other} {
    incr differences
  }
}
if {$differences > 0} {
  lappend faults "written back, $differences of [llength $expected_lines] lines differ from $::env(EXPECT)"
}

if {[llength $faults] > 0} {
  puts "FAIL resolved constraints $level $mode: [join $faults {; }]"
  exit 1
}
puts "PASS resolved constraints $level $mode: [dict size $figures] slacks and the constraints written back agree"
