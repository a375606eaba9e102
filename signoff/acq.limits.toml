# Allegheny-ACQ top level: the specification's limits.
# Slow corner 1.08 V 125 C for setup, fast corner for hold; OCV is the command's 5%.

kind = "block"
kit = "ihp-sg13g2"

# Twice the top's own estimate of 16,000 cells; the partitions are macros here.
cells = 32000

# Static drop: 3% per rail in all, shared out as 1.5% top and 1.5% partition.
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional mode. Setup uncertainty is 3% of each period, hold 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.524
uncertainty_ns = [0.05, 0.286]

[[timing.clock]]
name = ["l5_clk", "s_clk"]
modes = ["func"]
period_ns = 61.035
uncertainty_ns = [0.05, 1.831]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every domain on the core clock pad at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Clock inputs from their pads
[[timing.port]]
name = ["core_clk", "l5_clk", "s_clk", "apb_clk"]
driver = "sg13g2_buf_8"

# West edge: front-end samples, 3 ns to 27 ns after the band clock's rising edge at the pin
[[timing.port]]
name = ["l5_i*", "l5_q*", "s_i*", "s_q*"]
modes = ["func"]
input_ns = [3.0, 27.0]
against = "pin"

# North edge: result records
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# South edge: APB
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# South edge: restricted-service code stream and interrupt
[[timing.port]]
name = ["rs_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# Test ports in both modes, and every other port in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Neighbouring blocks' drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: core cycles for one Doppler bin (one window, code spectrum held), longest over all bench runs (FIGURE bin_cycles).
[[goal]]
figure = "bench_max_bin_cycles"
max = 28000

# Outline: a 4:1 strip holding four partitions of at most 2,834,000 um2 and the top's own
# content at 52% over the core less the partitions. Release 3.0's repairs grew that content
# to 894,051 um2 of cells as routed, with four 1024x32 two-port SRAMs of 264,167 um2; the
# specification's outline rule then gives a die of 15,465,655 um2 (RTL freeze: 15,340,000).
[[goal]]
figure = "die_area_um2"
max = 15470000
