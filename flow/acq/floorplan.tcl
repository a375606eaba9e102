# Top level floorplan
source flow/settings.tcl
source flow/common.tcl
source flow/acq/settings.tcl

read_kit
read_verilog $::env(NETLIST)
link_design acq
read_constraints $::env(SDC)

# Die and core
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $site

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc find_macro {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *$pattern* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Partitions
# West to east after the front end, each over the trunk channel and flush with the north core edge.
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]
set front_end_x1 [expr {$core_x0 + $front_end_width}]
set x [expr {$front_end_x1 + $channel}]
set y [expr {$core_y1 - $partition_height}]
if {$y < $core_y0 + $trunk} {
  error [format "partitions leave %.1f um for the trunk" [expr {$y - $core_y0}]]
}
# Places snap down to the site grid, so no channel grows past 40 um.
foreach name $partitions {
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
  place_macro -macro_name [find_macro $partition $name] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $partition_width + $channel}]
}
if {$x - $channel > $core_x1} {
  error [format "partitions run %.1f um past the core" [expr {$x - $channel - $core_x1}]]
}

# Channels
# No rows stand in the plain channels beside the partitions; the trunk channel keeps its rows for the clock trunk.
cut_rows -halo_width_x $channel -halo_width_y 0

# The placer drew registers of the table and scheduler under the first partition, where their
# clock came 0.3 ns late. A soft blockage keeps logic out of the trunk channel, and leaves its
# rows to the clock tree and the repair buffers, which are placed after it.
set dbu [$block getDefUnits]
set trunk_blockage [odb::dbBlockage_create $block [expr {round($front_end_x1 * $dbu)}] [$core yMin] \
  [$core xMax] [expr {round(($core_y1 - $partition_height) * $dbu)}]]
$trunk_blockage setSoft

# Ring SRAM columns
set sram_master [[ord::get_db] findMaster $sram_ring]
set sram_width [expr {[$sram_master getHeight] / 1000.0}]
set sram_height [expr {[$sram_master getWidth] / 1000.0}]
set stack [expr {2 * $sram_height + $sram_channel}]
set columns_width [expr {2 * $sram_width + $sram_channel}]
set columns_x [expr {$core_x0 + round(($front_end_width - $columns_width) * $west_logic_share / $site_width) * $site_width}]
set columns_y [expr {round(($core_y0 + ($core_y1 - $core_y0 - $stack) / 2) / $row_height) * $row_height}]
set east_x [expr {$columns_x + $sram_width + $sram_channel}]
foreach {names x orientation} [list $west_column $columns_x R270 $east_column $east_x R90] {
  set y [expr {$columns_y + $stack + $sram_channel}]
  foreach name $names {
    set y [expr {$y - $sram_channel - $sram_height}]
    place_macro -macro_name [find_macro $sram_ring $name] -location [list $x $y] -orientation $orientation
  }
}
puts [format "front end %.1f um: ring columns at %.1f, partitions from %.1f" $front_end_width $columns_x [expr {$front_end_x1 + $channel}]]

# Halos
cut_rows -halo_width_x $sram_halo_pin -halo_width_y $sram_halo_side

# Pins by side
set west {}
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "core_clk"} {
    continue
  }
  if {[regexp {^(l5|s)_(clk|i|q)} $name]} {
    lappend west $name
  } elseif {[string match res_* $name]} {
    lappend north $name
  } else {
    lappend south $name
  }
}
set middle [expr {round($die_width / 2 / $track_x) * $track_x}]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $middle 0] -pin_size {0.3 1.0} -force_to_die_boundary

# The north and south pins serve the logic east of the ring columns. Spread under the columns
# too, their wires crowded round the columns' south-east corner in global routing.
set logic_x0 [expr {$columns_x + $columns_width + $sram_halo_pin}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $logic_x0 $front_end_x1]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $logic_x0 $front_end_x1]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2.0

check_macros
save_stage 1_floorplan
