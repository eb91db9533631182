include = "signoff/ssa_top.limits.toml"
design = "designs/ssa_top.json"

# the top's build folder; a trial build goes in its own
[vars]
top = "build/top"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ssa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_top_shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "ssa_lane"
lef = "build/lane/ssa_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/ssa_lane_slow.lib", typical = "build/lane/ssa_lane_typical.lib", fast = "build/lane/ssa_lane_fast.lib" }

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# drivers and loads of every port, and the budgets that the specification leaves open,
# counted from the mean clock arrival at the registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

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
reason = "a chain that changes clock tree passes a latch that opens while the launching clock is low, so the later tree cannot race the shift"
