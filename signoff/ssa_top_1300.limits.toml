# Sukkur-SSA top, 1,300 MHz grade: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic, twice the estimate of 50,000 cells
cells = 100000

# static drop, the top's share of 2.5% per rail
[limits]
ir_drop_pct = 1.5

# top layers M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the drop: 4 mW a staging bank, 2 mW a descriptor SRAM at
# 1,200 MHz, scaled by 1,300/1,200 with the access rate; the tag table is the
# staging macro, so it is counted as one
[power]
macro_mw.fakeram_256x64 = 4.33
macro_mw.fakeram7_128x64 = 2.17

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = "dut_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PHY ports, timed against each clock at its pin
[[timing.port]]
name = "phy*_rx_*"
modes = ["func"]
input_ns = [0.2, 1.5]
against = "pin"

[[timing.port]]
name = "phy*_tx_*"
modes = ["func"]
output_ns = [0.0, 1.6]
against = "pin"

# DUT port, timed against dut_clk at its pin
[[timing.port]]
name = "dut_in_*"
modes = ["func"]
input_ns = [0.3, 2.5]
output_ns = [0.0, 2.5]
against = "pin"

[[timing.port]]
name = "dut_out_*"
modes = ["func"]
input_ns = [0.3, 2.5]
output_ns = [0.0, 2.5]
against = "pin"

# all 19 SRAMs present at full size (17 of 702.24 um2, 2 of 361.15 um2)
[[goal]]
figure = "macro_area_um2"
min = 12660

# DUT port throughput from the workload run, 95% of 25.6 Gb/s each way
[[goal]]
figure = "bench_dut_egress_gbps"
min = 24.3

[[goal]]
figure = "bench_dut_ingress_gbps"
min = 24.3

# outline at RTL freeze: 435.456 x 269.730 um, the 62% utilization with the
# partitions and SRAMs counted
[[goal]]
figure = "die_area_um2"
min = 115100
max = 119800

# every port in scan shift, timed against scan_clk at its port, as the
# integration notes give the shift budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
against = "pin"
