# Deliberate test fault: chain 3 is cut at the middle one of the level's own flops, whose scan input is tied low

lassign $argv netlist order out
set chain 3

set channel [open $order]
set flops {}
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq $chain} {
    lappend flops [lindex $line 2]
  }
}
close $channel
if {[llength $flops] < 3} {
  puts stderr "chain $chain has [llength $flops] flops, too few to cut"
  exit 1
}
set position [expr {[llength $flops] / 2}]
set victim [lindex $flops $position]

set channel [open $netlist]
set text [read $channel]
close $channel

# The instance name stands escaped in the netlist when it holds anything but word characters.
set start -1
foreach form [list "\\$victim " " $victim "] {
  set start [string first $form $text]
  if {$start >= 0} {
    break
  }
}
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "$victim is not in $netlist"
  exit 1
}
set statement [string range $text $start $end]
if {![regsub {\.SCD\([^()]*\)} $statement {.SCD(1'b0)} cut]} {
  puts stderr "$victim has no SCD pin"
  exit 1
}
set text [string replace $text $start $end $cut]

set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "chain $chain cut at flop $position of [llength $flops], $victim"
