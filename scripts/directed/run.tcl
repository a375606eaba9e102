# Directed simulation of the top outside the sign-off bench, on the RTL in rtl/ or another tree
package require json

proc fail {message} {
  puts stderr "directed: $message"
  exit 2
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Arguments: a name for the run, the bench's top and its plusargs. RTL names the tree that stands in
# for rtl/, so that the same test runs on an earlier copy of the RTL.
if {[llength $argv] < 2} {
  fail "usage: run.tcl NAME TOP ?PLUSARG ...?"
}
set plusargs [lassign $argv name top]
if {![info exists env(SIMULATE_FOUR_STATE)] || $env(SIMULATE_FOUR_STATE) eq ""} {
  fail "SIMULATE_FOUR_STATE is not set; see tools/tools.mk"
}
set rtl [file normalize [expr {[info exists env(RTL)] ? $env(RTL) : "rtl"}]]
set seed [expr {[info exists env(SEED)] ? $env(SEED) : 1}]
set limit [expr {[info exists env(TIME_LIMIT)] ? $env(TIME_LIMIT) : 900}]
set out [expr {[info exists env(OUT)] ? $env(OUT) : "build/directed"}]
set work $out/$name
file delete -force $work
file mkdir $work

# Sources
set channel [open [expr {[info exists env(DESIGN)] ? $env(DESIGN) : "designs/acq.json"}]]
set design [json::json2dict [read $channel]]
close $channel
set sources [lmap source [dict get $design files] {
  expr {[string match rtl/* $source] ? "$rtl/[string range $source 4 end]" : $source}
}]
set bench {}
foreach file {acq_tb_pkg band_source apb_master rs_source result_sink} {
  lappend bench tb/$file.sv
}
lappend bench tb/$top.sv
foreach path [concat $sources $bench] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Kit models
# The memory models need FUNCTIONAL, or their inputs pass through timing-check delays. The RTL's clock
# muxes are kit cells.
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

# File list
set channel [open $work/defines.sv w]
puts $channel "`define FUNCTIONAL"
close $channel
set channel [open $work/files.f w]
foreach path [concat [list $work/defines.sv] $models $sources $bench] {
  puts $channel [file normalize $path]
}
close $channel

# Simulation
set command [string map [list {{files}} [file normalize $work/files.f] {{top}} $top {{seed}} $seed] \
  $env(SIMULATE_FOUR_STATE)]
append command " $plusargs"
puts "directed $name: [join [concat $top $plusargs]], seed $seed, RTL in $rtl"
set start [clock milliseconds]
set status [catch {exec sh -c "timeout $limit $command > $work/sim.log 2>&1"} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
}
set log [read_file $work/sim.log]
set shown {error|FIGURE|BENCH|^checks|^bump-jump tests|: satellite|reset:|record .* after}
foreach line [split $log \n] {
  if {![string match {*rs request*} $line] && [regexp $shown $line]} {
    puts "  $line"
  }
}
puts "directed $name: simulator exit $code after $seconds s, log in $work/sim.log"

# Verdict
if {$code == 124} {
  fail "time-out after $limit s"
}
if {[regexp -line {^BENCH PASS$} $log] && $code == 0} {
  puts "PASS $name"
  exit 0
}
if {![regexp -line {^BENCH FAIL$} $log]} {
  fail "the run ended without a verdict"
}
puts "FAIL $name"
exit 1
