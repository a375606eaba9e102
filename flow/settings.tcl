# Kit files and settings shared by both levels

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SRAM views come from the kit. The platform's copy of the single-port Liberty
# gives the read data a limit of 6.4e-14 pF, in effect none, which no buffer can meet.
proc macro_view {name kind corner} {
  global sram_kit
  set file [expr {$kind eq "lef" ? "$sram_kit/lef/$name.lef" : "$sram_kit/lib/${name}_$corner.lib"}]
  if {![file exists $file]} {
    error "no $kind view of $name"
  }
  return $file
}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_file $platform/setRC.tcl

set sram_search RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_ring RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_corner slow_1p08V_125C

set threads 4

# Synthesis and layout
set dont_use {
  sg13g2_sdf*
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
}

# Delay cells are kept for hold repair in the layout, not for logic.
set synthesis_dont_use [concat $dont_use sg13g2_dlygate*]

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_x 0.48
set track_y 0.42

# Scan
set scan_cells {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains 8

# Placement
set place_density 0.62
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Corners from the clock tree on
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C; both are the kit's fast corner.
set corner_cells(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_cells(typ) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set corner_cells(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_srams(slow) slow_1p08V_125C
set corner_srams(typ) typ_1p20V_25C
set corner_srams(fast) fast_1p32V_m55C
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Clock tree, repair and routing run on more threads, fixed here so that runs repeat.
set threads_large 8

# Clock tree
# The cells' fanout limit of 8 binds the tree's leaves too.
set clock_cluster_size 8
set clock_max_skew 0.2
set clock_skew_budget 0.3

# Repair
# SRAM clock pins take a hold uncertainty of their own, the constraints' 50 ps
# and 0.1 ns more, which hold into IHP's SRAMs needs at sign-off.
set hold_margin 0.05
set sram_hold_uncertainty 0.15

# Global route
# Capacity is held back most on Metal2, where pin escapes crowd, and least above Metal3.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed route
set routed_setup_margin 0.15

# Finish
# Fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
