# Deliberate test fault: the core clock tap of one partition is driven by a slow cell,
# a delay cell in place of a buffer or the weakest inverter in place of an inverter

lassign $argv netlist out instance
set slow_cell(X) sg13g2_dlygate4sd3_1
set slow_cell(Y) sg13g2_inv_1

set file [open $netlist]
set text [read $file]
close $file

# Tap net, then the buffer or inverter that drives it
if {![regexp "\\ysearch\\s+$instance\\s+\\(\[^;\]*?\\.core_clk\\((\\S+?)\\)" $text -> tap]} {
  error "no core_clk connection of $instance in $netlist"
}
# The netlist may list the driver's pins in either order.
set net [string map {[ \\[ ] \\] . \\.} $tap]
set swapped 0
foreach output {X Y} {
  set cell $slow_cell($output)
  set input_first "(\\n\\s*)(\\S+)(\\s+\\S+\\s*\\(\\.A\\(\[^)\]*\\),\\s*\\.$output\\($net\\)\\);)"
  set output_first "(\\n\\s*)(\\S+)(\\s+\\S+\\s*\\(\\.$output\\($net\\),\\s*\\.A\\(\[^)\]*\\)\\);)"
  set count [expr {[regsub $input_first $text "\\1$cell\\3" text] + [regsub $output_first $text "\\1$cell\\3" text]}]
  if {$count > 0} {
    set driver_cell $cell
  }
  incr swapped $count
}
if {$swapped != 1} {
  error "no single buffer or inverter drives $tap"
}

set file [open $out w]
puts -nonewline $file $text
close $file
puts "$instance tap $tap now driven by $driver_cell"
