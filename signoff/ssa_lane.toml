include = "signoff/ssa_lane.limits.toml"
design = "designs/ssa_lane.json"

# the lane's build folder; another depth builds in its own
[vars]
lane = "build/lane"

[files]
synth = "$lane/synth.v"
def = "$lane/final.def"
gds = "$lane/final.gds"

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_counts.close_ack_held", "u_counts.complete_gray", "u_counts.credit_gray", "u_counts.pending_gray"]
gated_by = ["u_rx_fifo.u_handshake.*", "u_tx_fifo.u_handshake.*", "u_elastic.u_fifo.u_handshake.*"]
reason = "the three counts cross core_clk to tx_clk as cyclic Gray codes and close_ack as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_counts.errors_gray"]
gated_by = ["u_rx_fifo.u_handshake.*", "u_tx_fifo.u_handshake.*", "u_elastic.u_fifo.u_handshake.*"]
reason = "the CRC error count crosses tx_clk to core_clk as a Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.read_mark", "u_rx_fifo.write_gray", "u_rx_fifo.read_mark", "u_elastic.u_fifo.write_gray", "u_elastic.u_fifo.read_mark"]
gated_by = ["u_rx_fifo.u_handshake.*", "u_tx_fifo.u_handshake.*", "u_elastic.u_fifo.u_handshake.*"]
reason = "word FIFO and elastic buffer pointers cross as cyclic Gray codes"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].word", "u_rx_fifo.g_entry[*].word", "u_elastic.u_fifo.g_entry[*].word"]
reason = "FIFO storage is read only after the synchronized write pointer has passed the entry"

[[crossing]]
scheme = "static"
from = ["cfg_credit_timeout", "cfg_enable"]
to = ["u_counts.u_configuration.first_stage"]
reason = "configuration written rarely by the top; the lane takes a new timeout only when two successive samples agree"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset.stages"]
reason = "outside reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.stages"]
reason = "outside reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stages"]
reason = "outside reset pin into its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stages[1]", "u_rx_reset.stages[1]", "u_tx_reset.stages[1]", "u_elastic.u_fifo.u_handshake.acknowledge_a", "u_elastic.u_fifo.u_handshake.acknowledge_b", "u_elastic.u_fifo.u_handshake.pending_a", "u_elastic.u_fifo.u_handshake.pending_b", "u_rx_fifo.u_handshake.acknowledge_a", "u_rx_fifo.u_handshake.acknowledge_b", "u_rx_fifo.u_handshake.pending_a", "u_rx_fifo.u_handshake.pending_b", "u_tx_fifo.u_handshake.acknowledge_a", "u_tx_fifo.u_handshake.acknowledge_b", "u_tx_fifo.u_handshake.pending_a", "u_tx_fifo.u_handshake.pending_b"]
to = ["*u_handshake.u_far_request_*.first_stage", "*u_handshake.u_ack_seen_*.first_stage"]
reason = "four-phase reset handshake of each dual-clock FIFO; a request (the side's reset or its pending flag) and an acknowledge each enter the far domain through two stages of that domain's clock, on assertion as on release, so a reset of one side closes the other side's port only at that side's own edges"
