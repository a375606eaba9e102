# Views of the partition for the top: the abstract, and a timing model at one corner a session
source flow/settings.tcl
source flow/common.tcl
source flow/search/settings.tcl

# The models come from constraints without the driving cells, which would
# otherwise count the clock port's driver into every arc.
set folder $::env(BUILD)/views
file mkdir $folder
foreach file [glob [file dirname $::env(SDC)]/*.sdc] {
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

# With several corners loaded, a fast model takes the slow corner's clock-to-output.
set corner $::env(CORNER)
set stage $::env(STAGE)
read_kit_corners [list $corner]
read_db $::env(BUILD)/$stage.odb
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_constraints $folder/[file tail $::env(SDC)]
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(BUILD)/final.spef
} else {
  estimate_parasitics -placement
}

set name [expr {$stage eq "final" ? "search_$corner" : "search_place_$corner"}]
write_timing_model -library_name $name -cell_name search $::env(BUILD)/$name.lib
if {$stage eq "final" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/search.lef
}
