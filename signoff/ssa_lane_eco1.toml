include = "signoff/ssa_lane.limits.toml"
design = "designs/ssa_lane_eco1.json"

# the ECO lane's build folder
[vars]
lane = "build/eco1/lane"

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
to = ["u_core_reset.stages", "u_core_reset_in_tx.stages"]
reason = "outside reset pin into its reset synchronizers in core_clk and tx_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]", "u_rx_reset.stages[1]", "u_tx_reset.stages[1]", "u_elastic.u_fifo.u_handshake.acknowledge_a", "u_elastic.u_fifo.u_handshake.acknowledge_b", "u_elastic.u_fifo.u_handshake.pending_a", "u_elastic.u_fifo.u_handshake.pending_b", "u_rx_fifo.u_handshake.acknowledge_a", "u_rx_fifo.u_handshake.acknowledge_b", "u_rx_fifo.u_handshake.pending_a", "u_rx_fifo.u_handshake.pending_b", "u_tx_fifo.u_handshake.acknowledge_a", "u_tx_fifo.u_handshake.acknowledge_b", "u_tx_fifo.u_handshake.pending_a", "u_tx_fifo.u_handshake.pending_b"]
reason = "four-phase reset handshake of each dual-clock FIFO; each request and acknowledge enters the far domain through a reset synchronizer"

# ECO 1 keeps release 1.0's routed lane
# The new flop u_link.last_owed joins the clock tree at an existing tx_clk
# leaf. The other names are the gates that the ECO left without a load and
# removed, as its stage lists them in reports/eco_changes.txt.
[frozen]
start = "build/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_link.last_owed$_DFFE_PP_",
  "_21682_", "_20043_", "_20039_", "_20033_", "_20024_", "_20019_", "_20008_", "_20007_",
  "_20109_", "_20108_", "_20106_", "_20104_", "_20102_", "_20100_", "_20051_", "_20050_",
  "_20049_", "_20048_", "_20047_", "rebuffer459", "_20046_", "_20045_", "_20671_", "_20670_",
  "_20669_", "_20668_", "_20667_", "_20665_", "_20044_", "_20664_", "_20663_", "_20662_",
  "_20661_", "rebuffer96", "rebuffer320", "_18321_", "_18320_", "rebuffer476", "_18317_",
  "_15057_", "rebuffer174", "rebuffer173", "_18322_", "rebuffer451", "rebuffer450", "_18319_",
  "_15046_", "_15044_", "_15042_", "_15041_", "_15040_", "_15038_", "_15036_", "_15076_",
  "_15056_", "_15055_", "_15054_", "_15075_", "_15074_", "_15073_", "_15072_", "_15071_",
  "_15031_", "_15070_", "_15069_", "_15068_", "_15067_", "_15066_", "_15064_", "_15063_",
  "_15062_", "_15061_", "_15060_", "_15059_", "_15058_", "_15033_", "_15029_", "_15028_",
  "_15027_", "_21585_", "_21584_", "_21641_", "_21639_", "_21685_", "_21684_", "_21582_",
  "_21683_", "_21583_", "_15018_", "_21668_", "_21667_", "_21821_", "_21818_", "_21814_",
  "_21811_", "_21807_", "_21804_", "_21799_", "_21796_", "_21792_", "_21789_", "_21785_",
  "_21782_", "_21777_", "_21774_", "_21764_", "_21761_", "_21734_", "_21731_", "_21864_",
  "_21861_", "_21859_", "_21856_", "_21852_", "_21849_", "_21844_", "_21841_", "_21836_",
  "_21833_", "_21828_", "_21825_", "_21581_", "_21577_", "rebuffer469", "_21574_", "_15026_",
  "_15024_"
]
reason = "the new flop takes its clock from the existing tree, and the replaced logic cones leave their old gates dead"

# size of the ECO
# The patched synthesis holds 182 instances whose names are new to the
# release's. The ECO may add that many cells and 10% more for the repair's
# buffers, remove as many, move none, and route again three nets for each
# cell that it may add.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
