# Utilization of a level: placed standard cells without fill, plus the level's own
# SRAMs, over the core less the partitions placed in it.

proc level_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set srams 0.0
  set partitions 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    if {[$master isBlock]} {
      if {[string match RM_* $name]} {
        set srams [expr {$srams + $area}]
      } else {
        set partitions [expr {$partitions + $area}]
      }
    } elseif {![string match *fill* $name] && ![string match *decap* $name]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
  set free [expr {$core_area - $partitions}]
  return [list [expr {100.0 * ($cells + $srams) / $free}] $cells $srams $core_area $partitions]
}

if {[info exists ::env(BUILD)] && ![info exists utilization_quiet]} {
  source flow/settings.tcl
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro [list $sram_search $sram_ring] {
    read_lef [macro_view $macro lef $sram_corner]
  }
  set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD)/5_place.odb"}]
  read_db $odb
  lassign [level_utilization] percent cells srams core partitions
  puts [format "utilization %s: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2 less partitions %.0f um2)" \
    $::env(LEVEL) $percent $cells $srams $core $partitions]
}
