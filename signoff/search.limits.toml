# Allegheny-ACQ search partition: the specification's limits.
# Hardened once and placed four times; its port budgets follow the top's floorplan and stay in the project.

kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 16,000 cells for one partition.
cells = 32000

# Static drop: 3% per rail in all, shared out as 1.5% top and 1.5% partition.
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Setup uncertainty is 3% of the period, hold 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.524
uncertainty_ns = [0.05, 0.286]

# Scan shift at 25 MHz on the core clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Throughput: core cycles for one Doppler bin (one window, code spectrum held), longest over all bench runs (FIGURE bin_cycles).
[[goal]]
figure = "bench_max_bin_cycles"
max = 28000

# Outline at RTL freeze: 53% utilization of the measured content (430,276 um2 of cells
# as routed and four 1024x64 SRAMs of 263,946 um2), over a core with its row margins.
[[goal]]
figure = "die_area_um2"
max = 2834000
