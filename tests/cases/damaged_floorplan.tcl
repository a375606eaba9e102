# Deliberate test fault: a placed partition with faults that the floorplan check must find
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef [macro_view $sram_search lef $sram_corner]
read_db $::env(ODB)
set block [ord::get_db_block]

# SRAM turned the wrong way
set ram [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_ram_ping*] 0]
set turned [$block findInst $ram]
$turned setPlacementStatus PLACED
$turned setOrient R270
$turned setPlacementStatus LOCKED

# Chain output moved to the north edge
set pin [lindex [[$block findBTerm {scan_out[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer 700000 [expr {[$die yMax] - 400}] 700200 [$die yMax]

# A cell in the halo of a macro
set ram_box [[$block findInst $ram] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$ram_box xMax] + 2000}] [expr {[$ram_box yMin] + 37800}]
    break
  }
}

# A chain cut open
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
    $scd disconnect
    break
  }
}

# The grid's vias onto one SRAM's supply pins removed
set code_box [[$block findInst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_ram_code*] 0]] getBBox]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box xMin] < [$code_box xMax] && [$box xMax] > [$code_box xMin]
        && [$box yMin] < [$code_box yMax] && [$box yMax] > [$code_box yMin]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal4"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# The magnitude SRAM moved against the code SRAM of its column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set srams([lindex [split [$inst getName] .] 0]) $inst
  }
}
set mag $srams(u_ram_mag)
set mag_box [$mag getBBox]
set code_box [$srams(u_ram_code) getBBox]
if {[$mag_box yMin] < [$code_box yMin]} {
  set y [expr {[$code_box yMin] - [$mag_box dy]}]
} else {
  set y [$code_box yMax]
}
$mag setPlacementStatus PLACED
$mag setLocation [$mag_box xMin] $y
$mag setPlacementStatus LOCKED

write_db $::env(OUT)
