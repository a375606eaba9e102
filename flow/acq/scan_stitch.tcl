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
# Each chain runs from its input port through the partitions in turn, as the RTL
# joins them, and on through the top's own flops to its output port. The
# partitions' scan inputs then stay as the RTL drives them, and only the output
# ports are rewired.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set last [$block findInst [lindex $partitions end]]
set band [expr {int(5 * $row_height * 1000)}]
set index 0
foreach slice [chain_slices $flops $scan_chains] {
  set order [keep_off_end [order_chain $slice $band] $sync_first_stage]
  set partition_out [[$last findITerm "scan_out\[$index\]"] getNet]
  # The net keeps the port's name from synthesis, which would then read as the port's own net.
  $partition_out rename "scan${index}_partitions"
  stitch_chain scan$index $order $partition_out [$block findBTerm "scan_out\[$index\]"]
  puts "scan chain $index: [llength $partitions] partitions, then [llength $order] flops"
  incr index
}

save_stage 4_stitch
