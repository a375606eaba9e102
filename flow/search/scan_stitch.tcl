# Search partition scan chains
source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
source flow/search/settings.tcl

open_stage 3_pdn

# First placement
# Its only use is to give the flops places for the chain order.
place_read_registers $sram_halo_pin
global_placement -density $place_density

# Chains
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set band [expr {int(5 * $row_height * 1000)}]
set index 0
foreach slice [chain_slices $flops $scan_chains] {
  set order [keep_off_end [order_chain $slice $band] $sync_first_stage]
  stitch_chain scan$index $order [port_net "scan_in\[$index\]"] [$block findBTerm "scan_out\[$index\]"]
  puts "scan chain $index: [llength $order] flops"
  incr index
}

save_stage 4_stitch
