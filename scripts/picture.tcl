# Picture of a placed level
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
read_def $::env(BUILD)/5_place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution 2.0 $::env(BUILD)/5_place.png
