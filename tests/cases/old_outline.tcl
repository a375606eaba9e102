# Deliberate test fault: the routed top given the outline that it had before the 4:1
# derivation, 8,351.04 x 1,840.86 um with the same margins, which the floorplan check must fail
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $sram_search $sram_ring] {
  read_lef [macro_view $macro lef $sram_corner]
}
read_lef $::env(BUILD)/../search/search.lef
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Die
set width [expr {round(8351.04 * $dbu)}]
set height [expr {round(1840.86 * $dbu)}]
$block setDieArea [odb::Rect 0 0 $width $height]

# Rows over the old core
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach old [$block getRows] {
  odb::dbRow_destroy $old
}
set x0 [expr {round(20.16 * $dbu)}]
set y0 [expr {round(22.68 * $dbu)}]
set sites [expr {($width - 2 * $x0) / $site_width}]
set count [expr {($height - 2 * $y0) / $row_height}]
for {set index 0} {$index < $count} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block "ROW_$index" $site $x0 [expr {$y0 + $index * $row_height}] $orient HORIZONTAL \
    $sites $site_width
}
$block setCoreArea [odb::Rect $x0 $y0 [expr {$x0 + $sites * $site_width}] [expr {$y0 + $count * $row_height}]]
puts "old outline: [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, $count rows"
write_db $::env(OUT)
