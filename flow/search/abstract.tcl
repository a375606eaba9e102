# Views of the placed partition for the top
source flow/settings.tcl
source flow/common.tcl
source flow/search/settings.tcl

open_stage 5_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(BUILD)/search.lef
write_timing_model -library_name search_place_slow -cell_name search $::env(BUILD)/search_place_slow.lib
