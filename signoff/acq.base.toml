# Top level: modes, macros, crossings, scan and power

# The decks on the 15 mm2 top run several times as long as on the partition.
patience = 4

# Partition's timing views. An early run may point this at views of a synthesized partition.
[vars]
search_timing = "build/search"

[[mode]]
name = "func"
sdc = ["sdc/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/acq_shift.sdc"]

[timing]
max_fanout = 8

# Ring memories and the partition's memories
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Search partition, hardened once and placed four times
[[macro]]
name = "search"
lef = "build/search/search.lef"
gds = "build/search/final.gds"
lib = { slow = "$search_timing/search_slow.lib", typical = "$search_timing/search_typ.lib", fast = "$search_timing/search_fast.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "l5_rst_n", "s_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins; each reset is released through a two-flop synchronizer in every domain that it reaches and asserts at once; a register that acts on another domain's reset takes the assertion at a clock edge through a flop that the reset clears or, on the APB side, comes to the same outcome from either value"

[[crossing]]
scheme = "synchroniser"
from = ["u_band_l5.u_capture.wr_gray", "u_band_s.u_capture.wr_gray"]
reason = "Gray write pointer of whole ring words, one bit moves per word; the core ignores it from a band reset until two cycles after release"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_apb.req", "u_host.u_bridge.ack"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_apb.hold_write", "u_host.u_apb.hold_addr", "u_host.u_apb.hold_wdata", "u_host.u_bridge.resp_rdata", "u_host.u_bridge.resp_error"]
reason = "a transfer's held words, taken only when the synchronized request or acknowledge shows them settled"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement; in the RTL each chain runs from scan_in through the four partitions straight to scan_out, and stitching puts the top's flops between the last partition and scan_out"

# Ports
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address of word registers, whose bits 1:0 the interface ignores"

[power]
mode = "func"

# Partition modules carry no mutants here. The partition is hardened and has
# its own bench, whose mutant run catches 100% and 95% of its draw; the top's
# bench sees it only through peak records and code phases with a tolerance.
[[mutants.keep]]
module = "search"
reason = "hardened partition, mutated and caught by its own bench at its own level; its submodules are kept with it"
