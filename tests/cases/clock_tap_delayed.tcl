# Deliberate test fault: the core clock tap of one partition is a delay cell instead of a buffer

lassign $argv netlist out instance
set cell sg13g2_dlygate4sd3_1

set file [open $netlist]
set text [read $file]
close $file

# Tap net, then the buffer that drives it
if {![regexp "\\ysearch\\s+$instance\\s+\\(\[^;\]*?\\.core_clk\\((\\S+?)\\)" $text -> tap]} {
  error "no core_clk connection of $instance in $netlist"
}
# The netlist may list the buffer's pins in either order.
set net [string map {[ \\[ ] \\] . \\.} $tap]
set input_first "(\\n\\s*)(\\S+)(\\s+\\S+\\s*\\(\\.A\\(\[^)\]*\\),\\s*\\.X\\($net\\)\\);)"
set output_first "(\\n\\s*)(\\S+)(\\s+\\S+\\s*\\(\\.X\\($net\\),\\s*\\.A\\(\[^)\]*\\)\\);)"
if {[regsub $input_first $text "\\1$cell\\3" text] + [regsub $output_first $text "\\1$cell\\3" text] != 1} {
  error "no single buffer drives $tap"
}

set file [open $out w]
puts -nonewline $file $text
close $file
puts "$instance tap $tap now driven by $cell"
