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
