# Top level settings by stage

# Floorplan
# Outline from scripts/outline.py on release 3.0's content as routed: a 4:1 strip whose
# core less the partitions holds the top's content at 52%, the plain and trunk channels
# counted in that area. The partitions keep their hardened outline, and the trunk
# channel takes what the core height leaves over them.
set die_width 7854.72
set die_height 1961.82
# Rows lie on the die's own 3.78 um grid, so the core's y margin is a whole row count.
set core_margin_x 20.16
set core_margin_y 22.68
set front_end_width 1631.36

set partition search
# The routed abstract, and the placed partition's timing until the top reads the routed one,
# from the partition's folder of the build that runs the stage
set partition_views [list $::env(PARTITION)/search.lef $::env(PARTITION)/search_place_slow.lib]
# Its routed timing at each corner, from the clock tree on
set partition_timing $::env(PARTITION)/search
set partitions {u_search_0 u_search_1 u_search_2 u_search_3}
set channel 40.0
set trunk 40.0

# Each band's ring pair stands in one quarter-turned column, the two columns back
# to back with their pins facing the logic on either side. A channel as wide as the
# SRAMs' side halo parts the columns and the two SRAMs of each column.
set west_column {u_band_l5.*u_ram_odd u_band_l5.*u_ram_even}
set east_column {u_band_s.*u_ram_odd u_band_s.*u_ram_even}
# The strip west of the columns holds only the L5 band's logic. At a share of 0.35 the
# placer filled it with the code generator, whose 600 wires to the registers east of the
# columns then crowded round them.
set west_logic_share 0.12
set sram_halo_pin 15.0
set sram_halo_side 10.0
set sram_channel 10.0
set partition_halo [list $channel 0.0]

set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set clock_pin_layer Metal4

set signal_layers Metal1-TopMetal1
# Clock wires run above the crowded lower layers, whose detours in global routing put
# the south of the front end 0.2 ns behind its north.
set clock_layers Metal4-Metal5

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch_v 75.6
set strap_pitch_h 75.6
# The chip reaches the strip only at its ring, since no layer lies above TopMetal2, so the
# TopMetal2 straps carry each partition's current up to 3.9 mm to the ends. At 2.2 um they
# dropped 2.15% fed that way; the drop falls with their width.
set strap_width_top 12.0
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5

# Scan
set sync_first_stage {*.stage1*}

# Placement
# At 0.62 the placer packed nearly all the logic east of the ring columns and left
# the west of the front end empty, and global routes crowded there three times as much.
set place_density 0.5
set place_setup_margin 0.3
# Trees for the scan enable and for every reset of 64 flops or more
set tree_ports {scan_en}
set tree_minimum 64
set tree_buffer sg13g2_buf_4
set tree_fanout 8

# Clock tree
# Built to 0.08 ns, well under the front end's 0.2 ns share, because the skew rises by
# 0.07 to 0.14 ns from the placement's wires to the global routes, most east of the S
# ring column, where the 1.9 mm tall front end routes its clock round the congestion.
set clock_max_skew 0.08
# Front-end skew after routing, on the flow's nominal extraction. That read 0.16 ns
# where the sign-off corner read 0.23, so the target lies well under the 0.2 ns
# share. A buffer ahead of a leaf adds 0.09 to 0.13 ns, too much for leaves that
# lack less than half of it, so the target is met only in part.
set front_end_skew_target 0.06
set skew_step 0.09
# The front end's share of the core clock's skew, registers and SRAM pins together, and
# the taps' share; the partition's own tree takes the rest. Other clocks keep their limits.
array set clock_insertion {core_clk 6.0 l5_clk 3.5 s_clk 3.5 apb_clk 3.5}
array set clock_skew {core_clk 0.2 l5_clk 0.5 s_clk 0.5 apb_clk 0.5}
set tap_skew 0.2

# Spare cells
# Enough that the spares near the table and the scheduler can make release 1.1's
# change again, in groups of four gates on a tie cell each. The groups take the
# three kinds of the cycle in turn.
set spare_groups 144
set spare_cycle {
  {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nor2_1 sg13g2_buf_2}
  {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nor2_1 sg13g2_inv_1}
  {sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_nand2_1 sg13g2_inv_1}
}
set spare_tie_fanout 8
