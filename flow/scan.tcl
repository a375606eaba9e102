# Scan insertion by script: flops are swapped after the floorplan and
# stitched by location after a first global placement.

proc swap_scan_flops {enable_port} {
  global scan_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  foreach {plain scan} $scan_cells {
    set twin($plain) [$db findMaster $scan]
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} {
      continue
    }
    # The scan twin has two more pins, so the cell is made anew in place.
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin($master) $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped, enable on $enable_port"
  return $count
}

proc is_scan_flop {inst} {
  global scan_cells
  set master [[$inst getMaster] getName]
  foreach {plain scan} $scan_cells {
    if {$master eq $scan} {
      return 1
    }
  }
  return 0
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs up the west half of its flops in bands and back down the east
# half, so that both of its ends lie near the south edge.
proc order_chain {flops band} {
  set points {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set up [lrange $points 0 [expr {$half - 1}]]
  set down [lrange $points $half end]
  set order {}
  foreach {part direction} [list $up increasing $down decreasing] {
    set keyed {}
    foreach point $part {
      lassign $point inst x y
      set row [expr {$y / $band}]
      if {$direction eq "decreasing"} {
        set row [expr {-$row}]
      }
      set sweep [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $inst $row $sweep]
    }
    foreach item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# The last flop of a chain must not be a synchronizer's first stage, because
# the scan output would then carry a crossing: such a flop is moved inward.
proc keep_off_end {order pattern} {
  if {$pattern eq ""} {
    return $order
  }
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match $pattern [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i == $last} {
    return $order
  }
  set kept [lindex $order $i]
  set order [lreplace $order $i $i]
  return [linsert $order end $kept]
}

# Join flops SCD to Q in order, from the net of the first input to the net of the last output.
proc stitch_chain {name order first_net last_term} {
  set block [ord::get_db_block]
  set previous $first_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_[$inst getName]_q"]
      $q connect $previous
    }
  }
  set old [$last_term getNet]
  if {$old ne "NULL"} {
    $last_term disconnect
    drop_dangling $old
  }
  $last_term connect $previous
}

# A tie cell or buffer left driving nothing after a port was taken over is removed.
proc drop_dangling {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# Flops are dealt to chains in vertical slices of equal count.
proc chain_slices {flops count} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst [lindex [instance_center $inst] 0]]
  }
  set points [lsort -integer -index 1 $points]
  set slices {}
  set total [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * $total / $count}]
    set to [expr {($i + 1) * $total / $count - 1}]
    set slice {}
    foreach point [lrange $points $from $to] {
      lappend slice [lindex $point 0]
    }
    lappend slices $slice
  }
  return $slices
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
