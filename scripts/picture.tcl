# Picture of a placed or routed level
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $sram_search $sram_ring] {
  read_lef [macro_view $macro lef $sram_corner]
}
foreach lef [glob -nocomplain $::env(BUILD)/../search/search.lef] {
  if {$::env(LEVEL) eq "acq"} {
    read_lef $lef
  }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_def $::env(BUILD)/$stage.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
# Routed wires make a large file, so a routed level is drawn at a coarser scale.
set microns_per_pixel [expr {$stage eq "5_place" ? 2.0 : 4.0}]
if {[info exists ::env(MICRONS_PER_PIXEL)]} {
  set microns_per_pixel $::env(MICRONS_PER_PIXEL)
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(BUILD)/$stage.png"}]
save_image -resolution $microns_per_pixel $picture
