# Sukkur-SSA lane partition, 1,300 MHz grade: the specification's limits
kind = "block"
kit = "asap7"

# planned size, twice the estimate of 31,000 cells
cells = 62000

# static drop, the lane's share of 2.5% per rail
[limits]
ir_drop_pct = 1.0

# partition layers M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.1]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze: 52.272 x 102.060 um, the 68% utilization at 1:2
[[goal]]
figure = "die_area_um2"
min = 5230
max = 5440
