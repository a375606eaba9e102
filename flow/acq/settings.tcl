# Top level settings by stage

# Floorplan
# Outline from scripts/outline.py on the first synthesis of both levels: the
# top's own 2.18 mm2 at 52%, less the channels, sets the front end, and the
# partition's height the strip's. Fixed at RTL freeze.
set die_width 8665.60
set die_height 1840.86
# Rows lie on the die's own 3.78 um grid, so the core's y margin is a whole row count.
set core_margin_x 20.16
set core_margin_y 22.68
set front_end_width 2029.44

set partition search
# Views of the placed partition until its routed views exist
set partition_views [list build/search/search.lef build/search/search_place_slow.lib]
set partitions {u_search_0 u_search_1 u_search_2 u_search_3}
set channel 40.0
set trunk 40.0

# Each band's ring pair stands in one quarter-turned column, the two columns back
# to back with their pins facing the logic on either side.
set west_column {u_band_l5.*u_ram_odd u_band_l5.*u_ram_even}
set east_column {u_band_s.*u_ram_odd u_band_s.*u_ram_even}
set west_logic_share 0.35
set sram_halo_pin 15.0
set sram_halo_side 10.0
set partition_halo [list $channel 0.0]

set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set clock_pin_layer Metal4

set signal_layers Metal1-TopMetal1

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch_v 75.6
set strap_pitch_h 75.6
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5

# Scan
set sync_first_stage {*.stage1*}

# Placement
set place_density 0.62
