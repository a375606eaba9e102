# Search partition settings by stage

# Floorplan
# Outline from scripts/outline.py on the content as routed at RTL freeze: 53% of the
# core, as tall as the 4:1 top's core less the trunk channel, in whole rows and sites.
set die_width 1505.76
set die_height 1863.54
set core_margin_x 4.80
set core_margin_y 3.78

# The pin side of each SRAM gets the wide halo for its 200-odd pin escapes; the
# outer side is flush with the core edge.
set sram_halo_pin 15.0
set sram_halo_side 10.0
# The two SRAMs of a column stand one halo apart, so that no edge of one meets the other.
set sram_channel 10.0
# The height that the 4:1 top gives beyond the SRAM stack goes to the feedthrough strip,
# which joins the datapath's column at its foot and lies next to the chain pins.
set strip_min 120.0
set strip_max 300.0

set west_column {u_ram_ping u_ram_pong}
set east_column {u_ram_code u_ram_mag}

set pin_layers {Metal3 Metal5}
set pin_offset 12.0
set clock_pin_layer Metal4
set westbound_chains {pk_}

set signal_layers Metal1-Metal5

# Power grid
set rail_width 0.44
set strap_layer_h Metal5
set strap_layer_v TopMetal1
set strap_width_h 1.8
set strap_pitch_h 68.04
# Metal5 straps sit midway between two rails, where they block no rail's via stack to TopMetal1.
set strap_offset_h 17.01
set strap_width_v 2.2
set strap_pitch_v 50.4
set pin_layer_supply TopMetal1

# Scan
set sync_first_stage {}

# Placement
set place_density 0.62

# Routing
# Sign-off reads the slow corner's wires 12% heavier than the flow's extraction. At
# the flow's margin of 0.15 ns that left a chain output 0.086 ns of slack.
set routed_setup_margin 0.3

# Spare cells
# About 1% of the partition's placed cells, in groups of four gates on a tie cell each.
# The groups take the three kinds of the cycle in turn.
set spare_groups 72
set spare_cycle {
  {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nor2_1 sg13g2_buf_2}
  {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nor2_1 sg13g2_inv_1}
  {sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_nand2_1 sg13g2_inv_1}
}
set spare_tie_fanout 8
