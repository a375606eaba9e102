# Deliberate test fault: a partition's parasitics with every capacitance four times too large

lassign $argv spef out
set factor 4.0

set input [open $spef]
set output [open $out w]
set changed 0
while {[gets $input line] >= 0} {
  if {!$changed && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {$value * $factor}] $unit"
    set changed 1
  }
  puts $output $line
}
close $input
close $output
if {!$changed} {
  error "no *C_UNIT line in $spef"
}
puts "$out: capacitance unit times $factor"
