include = "signoff/ssa_top.limits.toml"
design = "designs/ssa_top.json"

# The constraint audit of the top took over an hour at SS on a loaded
# machine and met the time-out of the default patience (3).
patience = 6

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

# drivers and loads in func, and the budgets that the specification leaves open,
# counted from the mean clock arrival at the registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# drivers and loads in shift, whose budgets the specification times from
# scan_clk at its port
[[timing.port]]
name = "*"
modes = ["shift"]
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
scheme = "synchroniser"
from = ["u_core_reset_sync.stages[1]", "u_dut_reset_sync.stages[1]", "u_dut_port.u_in_fifo.u_handshake.acknowledge_a", "u_dut_port.u_in_fifo.u_handshake.acknowledge_b", "u_dut_port.u_in_fifo.u_handshake.pending_a", "u_dut_port.u_in_fifo.u_handshake.pending_b", "u_dut_port.u_out_fifo.u_handshake.acknowledge_a", "u_dut_port.u_out_fifo.u_handshake.acknowledge_b", "u_dut_port.u_out_fifo.u_handshake.pending_a", "u_dut_port.u_out_fifo.u_handshake.pending_b"]
to = ["*u_handshake.u_far_request_*.first_stage", "*u_handshake.u_ack_seen_*.first_stage"]
reason = "four-phase reset handshake of each DUT FIFO; a request (the side's reset or its pending flag) and an acknowledge each enter the far domain through two stages of that domain's clock, on assertion as on release, so a reset of one side closes the other side's port only at that side's own edges"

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
