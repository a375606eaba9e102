# Band clock stop and restart simulation of the top, on its RTL or its final netlist
package require json

proc fail {message} {
  puts stderr "stop-restart: $message"
  exit 2
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Arguments
# --netlist and --partition run the top's netlist with the partition's in place of the RTL. --plan
# picks the bench's list of stops. With --bad, the bench plants one fault (resume, lost or partial)
# and the exit is 0 only when the run reached its end and failed on that fault's own check.
set netlist ""
set partition ""
set plan ""
set plant ""
set arguments $argv
while {[llength $arguments] >= 2} {
  set arguments [lassign $arguments option value]
  switch -- $option {
    --netlist {set netlist $value}
    --partition {set partition $value}
    --plan {set plan $value}
    --bad {set plant $value}
    default {fail "unknown option $option"}
  }
}
if {[llength $arguments] || ($netlist ne "") != ($partition ne "")} {
  fail "usage: run.tcl ?--netlist TOP_NETLIST --partition PARTITION_NETLIST? ?--plan NAME? ?--bad PLANT?"
}
set plants {resume {^FIGURE stop_resume_cycles (\d+)$} lost {error: L5 ring: 8 samples lost}
  partial {error: S ring: partial word read}}
if {$plant ne "" && ![dict exists $plants $plant]} {
  fail "no planted fault named $plant"
}
if {$plan eq ""} {
  set plan [expr {$plant ne "" ? "bad" : "full"}]
}
set simulator [expr {$netlist eq "" ? "SIMULATE_FOUR_STATE" : "SIMULATE_NETLIST"}]
if {![info exists env($simulator)] || $env($simulator) eq ""} {
  fail "$simulator is not set; see tools/tools.mk"
}
set seed [expr {[info exists env(SEED)] ? $env(SEED) : 1}]
set limit [expr {[info exists env(TIME_LIMIT)] ? $env(TIME_LIMIT) : ($netlist eq "" ? 900 : 3600)}]
set out [expr {[info exists env(OUT)] ? $env(OUT) : "build/stop_restart"}]
set work $out/[expr {$plant ne "" ? "bad_$plant" : $netlist ne "" ? "netlist" : "rtl"}]
file delete -force $work
file mkdir $work

# Sources
set channel [open [expr {[info exists env(DESIGN)] ? $env(DESIGN) : "designs/acq.json"}]]
set design [json::json2dict [read $channel]]
close $channel

# Sources that the design file names under build/, such as the ECO's patched copies, are read from
# BUILD.
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]
set files [lmap source [dict get $design files] {
  expr {[string match build/* $source] ? "$build/[string range $source 6 end]" : $source}
}]
set sources [expr {$netlist eq "" ? $files : [list $partition $netlist]}]
set bench {}
foreach name {acq_tb_pkg band_source apb_master rs_source result_sink acq_stop_tb} {
  lappend bench tb/$name.sv
}
lappend bench tests/cases/acq_pattern/expect.hex
foreach path [concat $sources $bench] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
set bench [lrange $bench 0 end-1]

# Kit models
# The memory models need FUNCTIONAL, or their inputs pass through timing-check delays. The RTL's clock
# muxes are kit cells, so the cell models are read for both.
if {![info exists env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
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
foreach model $models {
  if {![file exists $model]} {
    fail "$model is missing"
  }
}

# File list
set channel [open $work/defines.sv w]
puts $channel "`define FUNCTIONAL"
if {$netlist ne ""} {
  puts $channel "`define STOP_NETLIST"
}
close $channel
set channel [open $work/files.f w]
foreach path [concat [list $work/defines.sv] $models $sources $bench] {
  puts $channel [file normalize $path]
}
close $channel

# Simulation
set command [string map [list {{files}} [file normalize $work/files.f] {{top}} acq_stop_tb {{seed}} $seed] $env($simulator)]
append command " +plan=$plan +seed=$seed"
if {$plant ne ""} {
  append command " +plant=$plant"
}
puts "stop-restart: plan $plan, seed $seed[expr {$netlist ne "" ? ", netlist $netlist" : ""}][expr {$plant ne "" ? ", planted fault $plant" : ""}]"

# The log names the netlists by their contents, since a rebuild can replace them during the run
set hashes {}
if {$netlist ne ""} {
  foreach path [list $netlist $partition] {
    dict set hashes $path [lindex [exec sha256sum $path] 0]
    puts "stop-restart: sha256 [dict get $hashes $path] $path"
  }
}
set start [clock milliseconds]
set status [catch {exec sh -c "timeout $limit $command > $work/sim.log 2>&1"} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
}

# A netlist replaced during the run leaves no verdict for the netlist now in place
dict for {path hash} $hashes {
  if {[lindex [exec sha256sum $path] 0] ne $hash} {
    fail "$path changed during the run, so this run judges no netlist now built; its log is $work/sim.log"
  }
}
set log [read_file $work/sim.log]
set table 0
foreach line [split $log \n] {
  if {[regexp {^stop +band} $line]} {
    set table 1
  }
  if {$table || [regexp {error|FIGURE|BENCH|ring reads|ring words|records \d+} $line]} {
    puts "  $line"
  }
  if {[regexp {^\* with} $line]} {
    set table 0
  }
}
puts "stop-restart: simulator exit $code after $seconds s, log in $work/sim.log"

# Verdict
if {$code == 124} {
  fail "time-out after $limit s"
}
set passed [regexp -line {^BENCH PASS$} $log]
set failed [regexp -line {^BENCH FAIL$} $log]
set figure [regexp -line {^FIGURE stop_resume_cycles (\d+)$} $log -> cycles]
if {!$passed && !$failed} {
  fail "the run ended without a verdict"
}
if {$plant eq ""} {
  if {$passed && $figure && $code == 0} {
    puts "PASS stop-restart $plan: resume within $cycles band cycles"
    exit 0
  }
  puts "FAIL stop-restart $plan"
  exit 1
}
set caught [regexp -line [dict get $plants $plant] $log -> value]
if {$plant eq "resume"} {
  set caught [expr {$caught && $value > 64}]
}
if {$failed && $code != 0 && $caught} {
  puts "PASS stop-restart-bad $plant: the planted fault was caught"
  exit 0
}
puts "FAIL stop-restart-bad $plant: the planted fault was not caught"
exit 1
