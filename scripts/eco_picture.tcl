# Picture of the spares that the ECO used on the routed top, and their new wires
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $sram_search $sram_ring] {
  read_lef [macro_view $macro lef $sram_corner]
}
read_lef $::env(PARTITION)/search.lef
read_def $::env(BUILD)/final.def

# Used spares: those whose output drives one of the ECO's nets
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match eco_* [[$iterm getNet] getName]]} {
      lappend used [$inst getName]
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
}
puts "used spares: [llength $used]"

set margin 60.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] \
  [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] \
  [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
foreach name $used {
  select -type Inst -name $name -highlight 0
}
select -type Net -name eco_* -highlight 1
save_image -area $area -resolution 1.2 $::env(PICTURE)
