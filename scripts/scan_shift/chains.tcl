# Scan chains of a stitched netlist, traced from each scan_out back to its scan_in

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Pin directions of the kit's cells
proc read_outputs {path} {
  global output_pins
  set channel [open $path]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
      set output_pins($module) {}
    } elseif {$module ne "" && [regexp {^\s*output\s+([^;]+);} $line -> names]} {
      foreach pin [split $names ,] {
        lappend output_pins($module) [string trim $pin]
      }
    }
  }
  close $channel
}

lassign $argv netlist models out
if {$out eq ""} {
  puts stderr "usage: chains.tcl NETLIST CELL_MODELS OUT_FOLDER"
  exit 2
}
read_outputs $models

set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text

# Instances, assigns and the chain ports
set instances 0
set unknown_cells {}
set chain_count 0
foreach statement [split $text {;}] {
  set statement [string trim $statement]
  if {[regexp {^input\s+\[(\d+):0\]\s+scan_in$} $statement -> high]} {
    set chain_count [expr {$high + 1}]
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(.+)$} $statement -> left right]} {
    set driver([net_name $left]) [list assign [net_name $right]]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell inst body]} {
    continue
  }
  if {$cell in {module input output wire inout}} {
    continue
  }
  set inst [net_name $inst]
  set master($inst) $cell
  incr instances
  if {![info exists output_pins($cell)]} {
    lappend unknown_cells $cell
    continue
  }
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    set net [net_name $net]
    set pins($inst,$pin) $net
    if {$pin in $output_pins($cell)} {
      set driver($net) [list $inst $pin]
    }
  }
}
if {$chain_count == 0} {
  puts stderr "chains: $netlist has no scan_in port"
  exit 2
}
set unknown_cells [lsort -unique $unknown_cells]
puts "chains: $instances instances, $chain_count chains; cells without a model here: [join $unknown_cells {, }]"

# Backward trace
# Buffers and inverters may sit between a flop and the next scan input; inverters flip
# what the chain carries, so their count is kept.
set broken 0
set on_chain {}
file mkdir $out
set report [open $out/chains.txt w]
set order [open $out/order.txt w]
set lengths {}
set inversions {}
for {set k 0} {$k < $chain_count} {incr k} {
  set net "scan_out\[$k\]"
  set inverted 0
  set flops {}
  set status ok
  array unset seen
  while {1} {
    if {$net eq "scan_in\[$k\]"} {
      break
    }
    if {[info exists seen($net)]} {
      set status "loops at $net"
      break
    }
    set seen($net) 1
    if {![info exists driver($net)]} {
      set status "stops at $net, which no cell drives"
      break
    }
    lassign $driver($net) inst pin
    if {$inst eq "assign"} {
      set net $pin
      continue
    }
    set cell $master($inst)
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
      set net $pins($inst,A)
    } elseif {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
      set net $pins($inst,A)
    } elseif {$pin eq "Q" && [info exists pins($inst,SCD)]} {
      lappend flops $inst
      set net $pins($inst,SCD)
    } else {
      set status "stops at $cell $inst"
      break
    }
  }
  set flops [lreverse $flops]
  set length [llength $flops]
  if {$status ne "ok"} {
    incr broken
  }
  puts $report "chain $k length $length inverted $inverted status $status"
  puts "chain $k: $length flops[expr {$inverted ? ", inverted" : ""}], $status"
  set position 0
  foreach inst $flops {
    puts $order "$k $position $inst"
    lappend on_chain $inst
    incr position
  }
  lappend lengths $length
  lappend inversions $inverted
}
close $order

# Scan flops off every chain, or on two
set scan_flops 0
foreach inst [array names master] {
  if {[info exists pins($inst,SCD)]} {
    incr scan_flops
  }
}
set traced [llength $on_chain]
set distinct [llength [lsort -unique $on_chain]]
puts $report "flops $scan_flops traced $traced distinct $distinct"
close $report
puts "chains: $scan_flops scan flops, $traced on chains, $distinct distinct"
if {$distinct != $traced} {
  puts "chains: a flop lies on two chains"
  incr broken
}
if {$traced != $scan_flops} {
  puts "chains: [expr {$scan_flops - $distinct}] scan flops lie on no chain"
  incr broken
}

# Chain figures for the bench
set package [open $out/scan_chains.sv w]
puts $package "package scan_chains;"
puts $package "  localparam int Chains = $chain_count;"
puts $package "  localparam int Length \[Chains\] = '{[join $lengths {, }]};"
puts $package "  localparam bit Inverted \[Chains\] = '{[join $inversions {, }]};"
puts $package "endpackage"
close $package

exit [expr {$broken ? 1 : 0}]
