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

# Bits of a connection to a partition pin, most significant first
proc connection_bits {text width} {
  set text [string trim $text]
  set items [list $text]
  if {[string index $text 0] eq "\{"} {
    set items [split [string range $text 1 end-1] ,]
  }
  set bits {}
  foreach item $items {
    set item [string trim $item]
    if {[string index $item 0] ne "\\" && [regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set i $high} {$i != $low + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
      }
    } else {
      lappend bits [net_name $item]
    }
  }
  if {[llength $bits] == 1 && $width > 1} {
    set name [lindex $bits 0]
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
      lappend bits "$name\[$i\]"
    }
  }
  return $bits
}

# One netlist
# A partition that was traced before stands in this netlist as one instance. A chain that
# reaches its scan_out[j] goes on from its scan_in[j], and takes that chain's length and
# inversion from the partition's own trace.
proc trace_netlist {netlist out prefix} {
  global output_pins partition

  set channel [open $netlist]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text

  # Instances, assigns and ports
  set module ""
  set ports {}
  set instances 0
  set unknown_cells {}
  set chain_count 0
  foreach statement [split $text {;}] {
    set statement [string trim $statement]
    if {$module eq "" && [regexp {^module\s+(\S+)} $statement -> name]} {
      set module [net_name $name]
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
      dict set ports [net_name $name] [list $direction $width]
      if {$name eq "scan_in" && $direction eq "input"} {
        set chain_count $width
      }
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
    if {[info exists partition($cell)]} {
      set pin_ports [dict get $partition($cell) ports]
      foreach {-> pin connection} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        if {![dict exists $pin_ports $pin]} {
          puts stderr "chains: $inst connects $pin, which $cell does not have"
          exit 2
        }
        lassign [dict get $pin_ports $pin] direction width
        set index [expr {$width - 1}]
        foreach net [connection_bits $connection $width] {
          set name [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
          set pins($inst,$name) $net
          if {$direction eq "output"} {
            set driver($net) [list $inst $name]
          }
          incr index -1
        }
      }
      continue
    }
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
  if {$prefix ne ""} {
    set out $out/$module
  }
  puts "${prefix}chains: $module, $instances instances, $chain_count chains; cells without a model here: [join $unknown_cells {, }]"

  # Backward trace
  # Buffers and inverters may sit between a flop and the next scan input; inverters flip
  # what the chain carries, so their count is kept.
  set broken 0
  set on_chain {}
  set passes {}
  set chains {}
  file mkdir $out
  set report [open $out/chains.txt w]
  set order [open $out/order.txt w]
  for {set k 0} {$k < $chain_count} {incr k} {
    set net "scan_out\[$k\]"
    set inverted 0
    set steps {}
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
      if {[info exists partition($cell)] && [regexp {^scan_out\[(\d+)\]$} $pin -> j]} {
        set inner [lindex [dict get $partition($cell) chains] $j]
        if {[dict get $inner status] ne "ok"} {
          set status "passes $inst chain $j, which is broken"
          break
        }
        if {$j != $k} {
          set status "enters chain $j of $inst"
          break
        }
        lappend steps [list $inst $j [dict get $inner length]]
        lappend passes "$inst $j"
        set inverted [expr {$inverted ^ [dict get $inner inverted]}]
        if {![info exists pins($inst,scan_in\[$j\])]} {
          set status "stops at $inst, whose scan_in\[$j\] is open"
          break
        }
        set net $pins($inst,scan_in\[$j\])
      } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        set net $pins($inst,A)
      } elseif {[string match sg13g2_inv_* $cell]} {
        set inverted [expr {!$inverted}]
        set net $pins($inst,A)
      } elseif {$pin eq "Q" && [info exists pins($inst,SCD)]} {
        lappend steps [list $inst]
        lappend on_chain $inst
        set net $pins($inst,SCD)
      } else {
        set status "stops at $cell $inst"
        break
      }
    }
    if {$status ne "ok"} {
      incr broken
    }

    # Parts from scan_in on
    # Own flops in a row make one part; order.txt lists them with their place in the
    # whole chain.
    set length 0
    set parts {}
    set own 0
    foreach step [lreverse $steps] {
      if {[llength $step] == 1} {
        puts $order "$k $length [lindex $step 0]"
        incr length
        incr own
        continue
      }
      lassign $step inst j inner_length
      if {$own} {
        lappend parts "$module $own"
        set own 0
      }
      lappend parts "$inst $inner_length"
      incr length $inner_length
    }
    if {$own && [llength $parts]} {
      lappend parts "$module $own"
    }
    set detail [expr {[llength $parts] ? " ([join $parts {, }])" : ""}]
    puts $report "chain $k length $length inverted $inverted status $status parts {[join $parts {, }]}"
    puts "${prefix}chain $k: $length flops$detail[expr {$inverted ? ", inverted" : ""}], $status"
    lappend chains [dict create length $length inverted $inverted status $status]
  }
  close $order

  # Scan flops off every chain, or on two
  set scan_flops 0
  set partition_flops 0
  set expected_passes {}
  foreach inst [array names master] {
    if {[info exists partition($master($inst))]} {
      incr partition_flops [dict get $partition($master($inst)) flops]
      for {set j 0} {$j < [llength [dict get $partition($master($inst)) chains]]} {incr j} {
        lappend expected_passes "$inst $j"
      }
    } elseif {[info exists pins($inst,SCD)]} {
      incr scan_flops
    }
  }
  set traced [llength $on_chain]
  set distinct [llength [lsort -unique $on_chain]]
  puts $report "flops $scan_flops traced $traced distinct $distinct"
  puts "${prefix}chains: $scan_flops scan flops, $traced on chains, $distinct distinct"
  if {$distinct != $traced} {
    puts "${prefix}chains: a flop lies on two chains"
    incr broken
  }
  if {$traced != $scan_flops} {
    puts "${prefix}chains: [expr {$scan_flops - $distinct}] scan flops lie on no chain"
    incr broken
  }
  if {[llength $expected_passes]} {
    set passed [llength [lsort -unique $passes]]
    puts $report "partition_chains [llength $expected_passes] passed [llength $passes] distinct $passed"
    puts "${prefix}chains: [llength $expected_passes] partition chains, [llength $passes] passed, $passed distinct,\
      [expr {$scan_flops + $partition_flops}] scan flops in all"
    if {$passed != [llength $passes]} {
      puts "${prefix}chains: a partition chain lies on two chains"
      incr broken
    }
    set missed [llength [lsort -unique [concat $passes $expected_passes]]]
    if {$missed != $passed} {
      puts "${prefix}chains: [expr {$missed - $passed}] partition chains lie on no chain"
      incr broken
    }
  }
  close $report

  return [dict create module $module ports $ports chains $chains flops [expr {$scan_flops + $partition_flops}] broken $broken]
}

lassign $argv netlist models out
if {$out eq ""} {
  puts stderr "usage: chains.tcl NETLIST CELL_MODELS OUT_FOLDER ?PARTITION_NETLIST ...?"
  exit 2
}
read_outputs $models

# Partitions, then the netlist that holds them
set broken 0
foreach path [lrange $argv 3 end] {
  set result [trace_netlist $path $out "  "]
  set partition([dict get $result module]) $result
  incr broken [dict get $result broken]
  if {[dict get $result broken]} {
    puts "chains: the partition [dict get $result module] does not trace"
  }
}
set result [trace_netlist $netlist $out ""]
incr broken [dict get $result broken]

# Chain figures for the bench
set lengths {}
set inversions {}
foreach chain [dict get $result chains] {
  lappend lengths [dict get $chain length]
  lappend inversions [dict get $chain inverted]
}
set package [open $out/scan_chains.sv w]
puts $package "package scan_chains;"
puts $package "  localparam int Chains = [llength $lengths];"
puts $package "  localparam int Length \[Chains\] = '{[join $lengths {, }]};"
puts $package "  localparam bit Inverted \[Chains\] = '{[join $inversions {, }]};"
puts $package "endpackage"
close $package

exit [expr {$broken ? 1 : 0}]
