include = "signoff/search.limits.toml"
design = "designs/search.json"

[files]
synth = "build/search/synth.v"
def = "build/search/final.def"
gds = "build/search/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/search_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/search_shift.sdc"]

[timing]
max_fanout = 8

# Chain port budgets
# Every chain port is one register away from a register of the neighbouring partition (or of the
# top, at the west end), across a plain channel of at most 40 um. Outside the partition an input
# sees the neighbour's clock-to-q, its output buffer and the channel, about 0.7 ns at the slow
# corner. It is budgeted at 25% of the period (2.381 ns). The neighbour sees our register-to-pin
# path inside that same 25%, so an output leaves the other 75% (7.143 ns) outside. The two paths
# that the partitions time then add up to the period less two uncertainties, and the spare
# uncertainty (0.286 ns) holds the channel and the skew between two clock taps (0.2 ns), so a
# flat path across a channel meets setup wherever both partitions do. Minimum delays are 0: the
# neighbour's fastest clock-to-q and output buffer, about 0.2 ns at the fast corner, stand
# against the tap skew for hold, which the flat timing of the top checks.
[[timing.port]]
name = ["rst_in_n", "part_id*", "smp_in_*", "cod_in_*", "cfg_in_*", "pk_in_*"]
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["rst_out_n", "smp_out_*", "cod_out_*", "cfg_out_*", "pk_out_*"]
modes = ["func"]
output_pct = [0.0, 75.0]

# Test ports, as at the top
[[timing.port]]
name = ["scan_*", "test_mode_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Clock from the top's tap buffer, other ports from a neighbour's buffer
[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement; in the RTL the chains are only ports, and scan_out is low"

[power]
mode = "func"
