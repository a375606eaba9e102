# Spare cells marked on a placed or routed level
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $sram_search $sram_ring] {
  read_lef [macro_view $macro lef $sram_corner]
}
if {$::env(LEVEL) eq "acq"} {
  read_lef $::env(PARTITION)/search.lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_def $::env(BUILD)/$stage.def

# The die's height, and its width as far as the spares reach with a margin
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set xs {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
if {[llength $xs] == 0} {
  error "no spare cells in $stage.def"
}
set die [$block getDieArea]
set margin [expr {100 * $dbu}]
set area [lmap value [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] [$die yMin] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] [$die yMax]] {expr {double($value) / $dbu}}]
puts "spare cells: [expr {[llength $xs] / 2}], drawn in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# About 400 pixels along the longer side
lassign $area x0 y0 x1 y1
set microns_per_pixel [expr {max($x1 - $x0, $y1 - $y0) / 400.0}]
if {[info exists ::env(MICRONS_PER_PIXEL)]} {
  set microns_per_pixel $::env(MICRONS_PER_PIXEL)
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name spare_* -highlight 0
save_image -area $area -resolution $microns_per_pixel $::env(PICTURE)
