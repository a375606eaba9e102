# Deliberate test fault: resolved constraints with the core clock's setup uncertainty 0.1 ns too large

lassign $argv sdc out
set step 0.1

set input [open $sdc]
set output [open $out w]
set changed 0
while {[gets $input line] >= 0} {
  if {!$changed && [regexp {^set_clock_uncertainty -setup (\S+) core_clk$} $line -> value]} {
    set line [format "set_clock_uncertainty -setup %.6f core_clk" [expr {$value + $step}]]
    set changed 1
  }
  puts $output $line
}
close $input
close $output
if {!$changed} {
  error "no setup uncertainty of core_clk in $sdc"
}
puts "$out: setup uncertainty of core_clk raised by $step ns"
