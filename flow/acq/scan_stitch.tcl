# Top level scan chains
source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
source flow/acq/settings.tcl

open_stage 3_pdn

# First placement
# Its only use is to give the flops places for the chain order.
place_read_registers $sram_halo_pin
global_placement -density $place_density

# Chains
# Each chain runs through the top's own flops into the first partition, and on
# through the partitions in turn, as the RTL joins them, to its output port.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set first [$block findInst [lindex $partitions 0]]
set band [expr {int(5 * $row_height * 1000)}]
set index 0
foreach slice [chain_slices $flops $scan_chains] {
  set order [keep_off_end [order_chain $slice $band] $sync_first_stage]
  stitch_chain scan$index $order [port_net "scan_in\[$index\]"] [$first findITerm "scan_in\[$index\]"]
  puts "scan chain $index: [llength $order] flops, then [llength $partitions] partitions"
  incr index
}

save_stage 4_stitch
