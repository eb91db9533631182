include = "signoff/ssa_lane.limits.toml"
design = "designs/ssa_lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ssa_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_lane_shift.sdc"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets, derived in the functional constraints from the top's at its pins
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [-0.1, 1.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [0.0, 2.03]
load_ff = 2.0

# core ports toward the lane agent, and the chain inputs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [-0.03, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# every port in shift, with a third of the cycle outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that changes clock tree passes a latch that opens while the launching clock is low, so the later tree cannot race the shift"
