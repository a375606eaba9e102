# Scan shift check of one level's stitched netlist

proc fail {message} {
  puts stderr "scan-shift: $message"
  exit 2
}

proc run_logged {command log} {
  set status [catch {exec sh -c "$command > $log 2>&1"} message options]
  if {!$status} {
    return 0
  }
  set code [lindex [dict get $options -errorcode] end]
  return [expr {[string is integer -strict $code] ? $code : 2}]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Arguments
# A level that holds partitions as black boxes names each partition's netlist with
# --partition. With --bad, the level's netlist is first damaged by the given script, and
# the exit is 0 only when the simulation of that copy ran to its end and found the damage.
set level [lindex $argv 0]
set partitions {}
set damage ""
set arguments [lrange $argv 1 end]
while {[llength $arguments] >= 2} {
  set arguments [lassign $arguments option value]
  switch -- $option {
    --partition {lappend partitions $value}
    --bad {set damage [file normalize $value]}
    default {set level ""}
  }
}
if {$level eq "" || [llength $arguments]} {
  fail "usage: run.tcl LEVEL ?--partition NETLIST ...? ?--bad DAMAGE_SCRIPT?"
}
if {![info exists env(SIMULATE_NETLIST)] || $env(SIMULATE_NETLIST) eq ""} {
  fail "SIMULATE_NETLIST is not set; see tools/tools.mk"
}
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "$build/$level/final.v"}]
set limit [expr {[info exists env(TIME_LIMIT)] ? $env(TIME_LIMIT) : 900}]
set bench scripts/scan_shift/${level}_shift_tb.sv
if {![info exists env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
foreach path [list $netlist {*}$partitions $bench $cells $kit/sg13g2_stdcell/verilog/sg13g2_udp.v] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
set checks [expr {[info exists env(OUT)] ? $env(OUT) : "$build/checks/scan_shift"}]
set work $checks/[expr {$damage eq "" ? $level : "${level}_bad"}]
file delete -force $work
file mkdir $work

# Damaged copy
if {$damage ne ""} {
  if {[run_logged "tclsh scripts/scan_shift/chains.tcl $netlist $cells $work/intact $partitions" $work/intact.log]} {
    fail "the intact netlist did not trace; see $work/intact.log"
  }
  if {[run_logged "tclsh $damage $netlist $work/intact/order.txt $work/damaged.v" $work/damage.log]} {
    fail "the damage script failed; see $work/damage.log"
  }
  set said [string trim [read_file $work/damage.log]]
  puts "scan-shift: $said"
  if {![regexp {chain (\d+) cut} $said -> damaged_chain]} {
    fail "the damage script named no chain"
  }
  set netlist $work/damaged.v
}

# Chains
set start [clock milliseconds]
set trace [run_logged "tclsh scripts/scan_shift/chains.tcl $netlist $cells $work $partitions" $work/chains.log]
puts [string trim [read_file $work/chains.log]]
if {$trace > 1 || ![file exists $work/scan_chains.sv]} {
  fail "the chains could not be traced"
}

# Models
# The memories only need to elaborate here; FUNCTIONAL keeps their inputs off the timing checks.
set models [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $cells]
set macros {}
foreach path [concat [list $netlist] $partitions] {
  lappend macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read_file $path]]
}
foreach macro [lsort -unique $macros] {
  lappend models $kit/sg13g2_sram/verilog/$macro.v
  if {[string match RM_IHPSG13_1P_* $macro]} {
    lappend models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  } else {
    lappend models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  }
}
set channel [open $work/defines.sv w]
puts $channel "`define FUNCTIONAL"
close $channel
set channel [open $work/files.f w]
foreach path [concat [list $work/defines.sv] [lsort -unique $models] $partitions [list $netlist $work/scan_chains.sv $bench]] {
  puts $channel [file normalize $path]
}
close $channel

# Simulation
set top ${level}_shift_tb
set command [string map [list {{files}} [file normalize $work/files.f] {{top}} $top {{seed}} 1] $env(SIMULATE_NETLIST)]
set code [run_logged "timeout $limit $command" $work/sim.log]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set log [read_file $work/sim.log]
foreach line [split $log \n] {
  if {[regexp {^chain|chain \d+, length|SCAN-SHIFT|rror} $line]} {
    puts "  $line"
  }
}
puts "scan-shift: simulator exit $code, $seconds s with the trace, log in $work/sim.log"

# Verdict
set passed [regexp -line {^SCAN-SHIFT PASS} $log]
set failed [regexp -line {^SCAN-SHIFT FAIL} $log]
if {$code == 124} {
  fail "time-out after $limit s"
}
if {!$passed && !$failed} {
  fail "the simulation ended without a verdict"
}
if {$damage eq ""} {
  if {$passed && $code == 0 && $trace == 0} {
    puts "PASS scan-shift $level"
    exit 0
  }
  puts "FAIL scan-shift $level"
  exit 1
}
if {[regexp -line "chain $damaged_chain, length \\d+: " $log]} {
  puts "PASS scan-shift $level: the simulation caught the cut in chain $damaged_chain[expr {$trace ? ", and so did the trace" : ""}]"
  exit 0
}
puts "FAIL scan-shift $level: the simulation passed chain $damaged_chain, which was cut"
exit 1
