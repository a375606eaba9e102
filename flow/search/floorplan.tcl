# Search partition floorplan
source flow/settings.tcl
source flow/common.tcl
source flow/search/settings.tcl

read_kit
read_verilog $::env(NETLIST)
link_design search
read_constraints $::env(SDC)

# Die and core
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

# The core keeps whole rows and sites, so its edges are read back.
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

# SRAM columns
# Each column stands flush with the north and outer core edges, upper macro first,
# with a channel between its two SRAMs.
set sram_master [[ord::get_db] findMaster $sram_search]
set sram_height [expr {[$sram_master getWidth] / 1000.0}]
set sram_width [expr {[$sram_master getHeight] / 1000.0}]

proc place_column {names x orientation} {
  global block sram_search sram_height sram_channel core_y1
  set y [expr {$core_y1 + $sram_channel}]
  foreach name $names {
    set y [expr {$y - $sram_channel - $sram_height}]
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_search && [string match *$name* [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
    if {[llength $found] != 1} {
      error "expected one $sram_search for $name, found [llength $found]"
    }
    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation
  }
  return $y
}

set west_bottom [place_column $west_column $core_x0 R90]
set east_bottom [place_column $east_column [expr {$core_x1 - $sram_width}] R270]

# Feedthrough strip under both columns
set strip_top [expr {min($west_bottom, $east_bottom) - $sram_halo_side}]
set strip_height [expr {$strip_top - $core_y0}]
if {$strip_height < $strip_min || $strip_height > $strip_max} {
  error [format "strip of %.1f um outside %.0f to %.0f um" $strip_height $strip_min $strip_max]
}
puts [format "strip: %.1f um under a column of %.2f um" $strip_height [expr {$core_y1 - $west_bottom}]]

# Halos and blockages
cut_rows -halo_width_x $sram_halo_pin -halo_width_y $sram_halo_side

# Rows beside the pin faces take a partial blockage of 60%, which global placement
# reads as a density limit and the legalizer clears as if full. The escapes of some
# 250 pins per macro then find room on Metal2 to Metal4.
set face 20.0
foreach {x0 x1} [list [expr {$core_x0 + $sram_width + $sram_halo_pin}] [expr {$core_x0 + $sram_width + $sram_halo_pin + $face}] \
                      [expr {$core_x1 - $sram_width - $sram_halo_pin - $face}] [expr {$core_x1 - $sram_width - $sram_halo_pin}]] {
  set dbu 1000
  set blockage [odb::dbBlockage_create $block [expr {int($x0 * $dbu)}] [expr {int($west_bottom * $dbu)}] \
                  [expr {int($x1 * $dbu)}] [expr {int($core_y1 * $dbu)}]]
  $blockage setMaxDensity 60
}

# Chain pins
# Each west pin and its east partner share one height in the strip, so that
# neighbouring partitions meet straight across the channel.
proc partner {name} {
  if {[regsub {_in(_|\[|$)} $name {_out\1} other]} {
    return $other
  }
  regsub {_out(_|\[|$)} $name {_in\1} other
  return $other
}

set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set westbound [expr {[lsearch -glob $westbound_chains [string range $name 0 2]*] >= 0}]
  set inward [regexp {_in(_|\[|$)} $name]
  if {($inward && !$westbound) || (!$inward && $westbound && [regexp {_out(_|\[|$)} $name])} {
    lappend west_pins $name
  }
}
set west_pins [lsort -dictionary $west_pins]

set slot [expr {round(($core_y0 + $pin_offset) / $track_y)}]
set last_y [expr {($slot + [llength $west_pins]) * $track_y}]
if {$last_y > $strip_top - $pin_offset} {
  error [format "chain pins reach %.1f um, above the strip" $last_y]
}
set index 0
foreach name $west_pins {
  set other [partner $name]
  if {[$block findBTerm $other] eq "NULL"} {
    error "$name has no partner $other"
  }
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set y [expr {($slot + $index) * $track_y}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name $other -layer $layer -location [list $die_width $y] -pin_size {1.0 0.2} -force_to_die_boundary
  incr index
}
puts "chain pins: $index pairs up to [format %.1f $last_y] um"

# Clock and partition number
set middle [expr {round($die_width / 2 / $track_x) * $track_x}]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $middle 0] -pin_size {0.3 1.0} -force_to_die_boundary
set offset 10
foreach bterm [$block getBTerms] {
  if {[string match part_id* [$bterm getName]]} {
    place_pin -pin_name [$bterm getName] -layer $clock_pin_layer \
      -location [list [expr {$middle + $offset * $track_x}] 0] -pin_size {0.3 1.0} -force_to_die_boundary
    incr offset 10
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

check_macros
save_stage 1_floorplan
