# gatesyn tools/synth.tcl LEVEL TOP FILELIST SDC OUTDIR [BLACKBOXES]
lassign $argv level top file_list sdc out
set boxes [lrange $argv 5 end]
source flow/settings.tcl

set_thread_count $threads

read_liberty $slow_lib
foreach macro [list $sram_search $sram_ring] {
  read_liberty [macro_view $macro lib $sram_corner]
}
read_lef $tech_lef $cell_lef
foreach macro [list $sram_search $sram_ring] {
  read_lef [macro_view $macro lef $sram_corner]
}
set_dont_use $synthesis_dont_use

# Registers stay as written, so that the RTL's register names reach the layout and the checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
foreach line [split [read [open $file_list]] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
# A sizing run keeps the named modules whole, to count cells by unit.
if {[info exists ::env(KEEP_UNITS)]} {
  set_keep_hierarchy {*}$::env(KEEP_UNITS)
}
read_rtl -top $top {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/synth.rpt
report_cell_usage >> $out/synth.rpt
report_design_area >> $out/synth.rpt
write_netlist $out/synth.v
