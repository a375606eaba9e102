# Four-state reset check of one level
package require json

proc fail {message} {
  puts stderr "four-state: $message"
  exit 2
}

# Arguments
# Exit 1 means unknowns were seen and 2 that the run could not be judged. With --bad, the
# level runs on a copy patched at run time, and the exit is 0 only when that copy ran to
# its end and showed unknowns. NETLIST runs a netlist of the level in place of its RTL.
set level [lindex $argv 0]
set patch ""
if {[llength $argv] == 3 && [lindex $argv 1] eq "--bad"} {
  set patch [file normalize [lindex $argv 2]]
} elseif {[llength $argv] != 1} {
  fail "usage: run.tcl LEVEL ?--bad PATCH?"
}
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : ""}]
set simulator [expr {$netlist eq "" ? "SIMULATE_FOUR_STATE" : "SIMULATE_NETLIST"}]
if {![info exists env($simulator)] || $env($simulator) eq ""} {
  fail "$simulator is not set; see tools/tools.mk"
}
if {$netlist ne "" && $patch ne ""} {
  fail "a patch applies to the RTL, not to a netlist"
}
set seed [expr {[info exists env(SEED)] ? $env(SEED) : 1}]
set limit [expr {[info exists env(TIME_LIMIT)] ? $env(TIME_LIMIT) : 900}]

# DESIGN names another design file of the level, such as the ECO's patched copy.
set design_file [expr {[info exists env(DESIGN)] ? $env(DESIGN) : "designs/$level.json"}]
set bench scripts/four_state/${level}_reset_tb.sv
foreach path [list $design_file $bench] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]
set work $build/checks/four_state/$level[expr {$patch ne "" ? "_bad" : $netlist ne "" ? "_netlist" : ""}]
file delete -force $work
file mkdir $work

# Patched copy
# Only the files that the patch names are copied; the rest are read in place. Sources that the
# design file names under build/, such as the ECO's patched copies, are read from BUILD.
set files [lmap source [dict get $design files] {
  expr {[string match build/* $source] ? "$build/[string range $source 6 end]" : $source}
}]
set sources [expr {$netlist eq "" ? $files : [list $netlist]}]
foreach source $sources {
  if {![file exists $source]} {
    fail "$source is missing"
  }
}
if {$patch ne ""} {
  set copy $work/patched
  set channel [open $patch]
  set targets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\+\+\+ (?:b/)?(\S+)} $line -> target]} {
      lappend targets $target
    }
  }
  close $channel
  if {$targets eq ""} {
    fail "$patch names no file"
  }
  foreach target $targets {
    if {[lsearch -exact $sources $target] < 0} {
      fail "$target, named by $patch, is not a source of $level"
    }
    file mkdir [file dirname $copy/$target]
    file copy $target $copy/$target
  }
  if {[catch {exec patch -p1 -d $copy -i $patch} message]} {
    fail "the patch did not apply: $message"
  }
  puts "four-state: patched $targets from [file tail $patch]"
  set patched {}
  foreach source $sources {
    lappend patched [expr {[lsearch -exact $targets $source] >= 0 ? "$copy/$source" : $source}]
  }
  set sources $patched
}

# Kit models
if {![info exists env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models {}
foreach macro [dict get $design macros] {
  if {![string match RM_IHPSG13_* $macro]} {
    continue
  }
  lappend models $kit/sg13g2_sram/verilog/$macro.v
  if {[string match RM_IHPSG13_1P_* $macro]} {
    lappend models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  } else {
    lappend models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  }
}
foreach source $sources {
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {[string match *sg13g2_* $text]} {
    lappend models $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    break
  }
}
set models [lsort -unique $models]
foreach model $models {
  if {![file exists $model]} {
    fail "$model is missing"
  }
}

# File list
# The memory models need FUNCTIONAL, or their inputs pass through timing-check delays.
set channel [open $work/defines.sv w]
puts $channel "`define FUNCTIONAL"
close $channel
set channel [open $work/files.f w]
foreach path [concat [list $work/defines.sv] $models $sources [list $bench]] {
  puts $channel [file normalize $path]
}
close $channel

# Simulation
set top ${level}_reset_tb
set command [string map [list {{files}} [file normalize $work/files.f] {{top}} $top {{seed}} $seed] $env($simulator)]
puts "four-state: $level, seed $seed[expr {$netlist ne "" ? ", netlist $netlist" : ""}]"
set start [clock milliseconds]
set status [catch {exec sh -c "timeout $limit $command > $work/sim.log 2>&1"} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
}
set channel [open $work/sim.log]
set log [read $channel]
close $channel
foreach line [split $log \n] {
  if {[regexp {unknown|rror|FOUR-STATE|samples} $line] && ![regexp {^\s*Time:} $line]} {
    puts "  $line"
  }
}
puts "four-state: simulator exit $code after $seconds s, log in $work/sim.log"

# Verdict
set passed [regexp -line "^FOUR-STATE PASS $level\$" $log]
set failed [regexp -line "^FOUR-STATE FAIL $level\$" $log]
if {$code == 124} {
  fail "time-out after $limit s"
}
if {$passed && $code == 0} {
  set verdict 0
} elseif {$failed} {
  set verdict 1
} else {
  fail "the run ended without a verdict"
}
if {$patch eq ""} {
  puts [expr {$verdict == 0 ? "PASS four-state $level" : "FAIL four-state $level"}]
  exit $verdict
}
if {$verdict == 1} {
  puts "PASS four-state $level: the broken copy was caught"
  exit 0
}
puts "FAIL four-state $level: the broken copy passed"
exit 1
