# The top with its four partitions linked from their own netlists, on extracted wires

source flow/settings.tcl
source flow/acq/settings.tcl

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

# Inputs
# Each parasitics variable pairs corners with files, as in {slow FILE fast FILE}.
# PARASITICS_<instance> replaces the partition's files for that instance alone.
set corners {slow fast}
set out $::env(OUT)
file mkdir $out
set top_netlist [input_file $::env(TOP_NETLIST)]
set partition_netlist [input_file $::env(PARTITION_NETLIST)]
set inputs [list $top_netlist $partition_netlist]
foreach corner $corners {
  set top_parasitics($corner) [input_file [dict get $::env(TOP_PARASITICS) $corner]]
  lappend inputs $top_parasitics($corner)
  foreach instance $partitions {
    set files $::env(PARTITION_PARASITICS)
    if {[info exists ::env(PARASITICS_$instance)]} {
      set files $::env(PARASITICS_$instance)
      puts "parasitics of $instance at $corner replaced by [dict get $files $corner]"
    }
    set partition_parasitics($instance,$corner) [input_file [dict get $files $corner]]
    lappend inputs $partition_parasitics($instance,$corner)
  }
}
foreach mode {func shift} {
  set sdc($mode) [input_file sdc/acq_$mode.sdc]
}
foreach file [lsort -unique $inputs] {
  puts [format "input %s  %s" [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] $file]
}

# Kit at both corners
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $sram_search $sram_ring] {
  read_lef [macro_view $macro lef $sram_corner]
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $corner_cells($corner)
  foreach macro [list $sram_search $sram_ring] {
    read_liberty -corner $corner [macro_view $macro lib $corner_srams($corner)]
  }
}
read_verilog $partition_netlist
read_verilog $top_netlist
set faults {}

# A new link is the only way to drop the constraints of the mode before, so each mode links anew.
proc link_mode {mode} {
  global corners partitions top_parasitics partition_parasitics sdc faults
  link_design -hier acq
  foreach instance $partitions {
    if {![get_property [get_cells $instance] is_hierarchical]} {
      error "$instance is not linked to a partition netlist"
    }
  }

  # Parasitics, each partition's into its own instance
  foreach corner $corners {
    read_spef -corner $corner $top_parasitics($corner)
    foreach instance $partitions {
      read_spef -corner $corner -path $instance $partition_parasitics($instance,$corner)
    }
  }

  # Parasitics on every driven net
  # Outputs that drive no load, such as the ring SRAMs' unused read data on the write
  # side, have none in the extraction and are not counted.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "no parasitic annotation summary in: $annotation"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {
        lappend unannotated $name
      }
    }
  }
  puts "$mode: [llength $unannotated] driven nets without parasitics, [expr {$listed - [llength $unannotated]}] drivers without loads"
  if {[llength $unannotated] > 0} {
    lappend faults "$mode: [llength $unannotated] driven nets without parasitics, first [lindex $unannotated 0]"
  }

  # Constraints on the tree as built
  set ::clock_tree_built 1
  with_output_to_variable messages [list read_sdc $sdc($mode)]
  puts -nonewline $messages
  set misses [regexp -all -line {(not found|does nothing)} $messages]
  if {$misses > 0} {
    lappend faults "$mode: $misses constraints match nothing in $sdc($mode)"
  }
  set_propagated_clock [all_clocks]
}
