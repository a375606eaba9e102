# Views of the top for the chip: the abstract, and a timing model at one corner a session
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl

# The models come from constraints without the driving cells, which would
# otherwise count the clock port's driver into every arc.
set folder $::env(BUILD)/views
file mkdir $folder
foreach file [glob [file dirname $::env(SDC)]/acq_*.sdc] {
  set lines {}
  foreach line [split [read [set channel [open $file]]] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      lappend lines $line
    }
  }
  close $channel
  set channel [open $folder/[file tail $file] w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

# Kit and partition at this corner alone
# With several corners loaded, a fast model takes the slow corner's clock-to-output.
set corner $::env(CORNER)
read_kit_corners [list $corner]
set_thread_count $threads
read_lef $::env(PARTITION)/$partition.lef
read_liberty -corner $corner $::env(PARTITION)/${partition}_$corner.lib
read_db $::env(BUILD)/final.odb

# Routed design on this corner's extraction
# The port budgets ask for clock arrivals while the constraints are read, so the
# parasitics come first. The timer then keeps each net's reduced model, which
# later loads do not reach, so the parasitics are read once more afterwards.
set ::clock_tree_built 1
read_spef $::env(PARASITICS)
read_constraints $folder/[file tail $::env(SDC)]
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

write_timing_model -library_name acq_$corner -cell_name acq $::env(BUILD)/acq_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/acq.lef
}
