# Picture of the ECO's cells on the routed top
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $sram_search $sram_ring] {
  read_lef [macro_view $macro lef $sram_corner]
}
read_lef $::env(PARTITION)/search.lef
read_def $::env(BUILD)/final.def

# The new cells and a margin round them, among the placed cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $boxes {
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set margin 40.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] \
  [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] \
  [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name eco_* -highlight 0
save_image -area $area -resolution 0.5 $::env(PICTURE)
