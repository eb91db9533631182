include = "signoff/ssa_top.limits.toml"
design = "designs/ssa_top_eco1.json"

# The constraint audit of the top took over an hour at SS on a loaded
# machine and met the time-out of the default patience (3).
patience = 6

# the top's build folder; a trial build goes in its own
[vars]
top = "build/eco1/top"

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
lef = "build/eco1/lane/ssa_lane.lef"
gds = "build/eco1/lane/final.gds"
lib = { slow = "build/eco1/lane/ssa_lane_slow.lib", typical = "build/eco1/lane/ssa_lane_typical.lib", fast = "build/eco1/lane/ssa_lane_fast.lib" }
report = "build/signoff/ssa_lane_eco1/report.json"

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

# clock-domain crossings at the top; those inside the partitions are listed at their level
[[crossing]]
scheme = "reset"
from = ["dut_rst_n"]
to = ["u_dut_reset_sync.stages"]
reason = "outside reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "outside reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stages[1]", "u_dut_reset_sync.stages[1]", "u_dut_port.u_in_fifo.u_handshake.acknowledge_a", "u_dut_port.u_in_fifo.u_handshake.acknowledge_b", "u_dut_port.u_in_fifo.u_handshake.pending_a", "u_dut_port.u_in_fifo.u_handshake.pending_b", "u_dut_port.u_out_fifo.u_handshake.acknowledge_a", "u_dut_port.u_out_fifo.u_handshake.acknowledge_b", "u_dut_port.u_out_fifo.u_handshake.pending_a", "u_dut_port.u_out_fifo.u_handshake.pending_b"]
reason = "four-phase reset handshake of each DUT FIFO; each request and acknowledge enters the far domain through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n_*"]
to = ["u_lane*.core_rst_n", "u_lane*.tx_rst_n", "u_lane*.rx_rst_n"]
reason = "raw resets go to the partitions, whose own reset synchronizers take them and whose sign-off lists those crossings"

[[crossing]]
scheme = "static"
from = ["u_dut_port.u_registers.lane_enable", "u_dut_port.u_registers.credit_timeout"]
to = ["u_lane*.cfg_enable", "u_lane*.cfg_credit_timeout"]
reason = "configuration registers written rarely; the partition takes a new timeout only when two successive samples agree"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan inputs move only in shift mode, where scan_clk clocks every chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_dut_port.u_out_fifo.write_gray", "u_dut_port.u_out_fifo.read_mark", "u_dut_port.u_in_fifo.write_gray", "u_dut_port.u_in_fifo.read_mark"]
gated_by = ["u_dut_port.u_in_fifo.u_handshake.*", "u_dut_port.u_out_fifo.u_handshake.*"]
reason = "DUT FIFO pointers cross as cyclic Gray codes"

[[crossing]]
scheme = "qualified"
from = ["u_dut_port.u_out_fifo.g_entry[*].word", "u_dut_port.u_in_fifo.g_entry[*].word"]
reason = "FIFO storage is read only after the synchronized write pointer has passed the entry"

# ECO 1 keeps the whole routed top of release 1.0
# The start is the routed and repaired top before fill, since the sign-off
# command takes a start equal to the final layout for no start at all. Fill is
# then the only change, which leaves out base_layers.
[frozen]
start = "build/top/5_eco.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the ECO changes logic inside the lanes only and moves no lane pin, so the top keeps its netlist, placement, clock trees and wiring"
