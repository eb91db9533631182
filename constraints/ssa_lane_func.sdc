# Lane partition, functional mode

source /opt/signoff/sdc.tcl

# speed grade: core_period, core_bound and core_budget
source constraints/ssa_grade.tcl

# core_clk
# Its period is the speed grade's: see constraints/ssa_grade.tcl.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 3333 [get_ports rx_clk]
set_clock_uncertainty -setup 100 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# tx_clk
create_clock -name tx_clk -period 3333 [get_ports tx_clk]
set_clock_uncertainty -setup 100 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# The three clocks are asynchronous. -allow_paths keeps the paths between them
# timed, so that each crossing below has its own bound and a crossing that has
# none shows up as a failing path.
set_clock_groups -asynchronous -allow_paths -group core_clk -group rx_clk -group tx_clk

# functional mode
# test_mode low selects the functional clocks at the clock muxes
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data at every scan flop
set_case_analysis 0 [get_ports scan_en]
# scan_clk runs in shift only, and the clock muxes deselect it here
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# PHY receive port
# The top times these at its own pins (0.2 to 1.5 ns after rx_clk_<k>). Its
# buffer and wire add at most 50 ps on the way down, so 1550 ps is the latest
# arrival here before the top's hold cells. Those hold the inputs past the
# scan_clk insertion in shift and delay them in both modes, so the top times
# the whole path through this block's views. For the earliest, the top's part
# of the rx_clk tree (at most 100 ps) and the lane's own tree (about 210 ps)
# make the lane's registers see the clock later than the top's pin, and 10 ps
# of wire is the least that the top adds: 200 + 10 - 100 - 210 = -100 ps.
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_ctrl[*]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 1550 $phy_inputs
set_input_delay {*}[at_mean_arrival rx_clk] -min -100 $phy_inputs

# PHY transmit port
# The top requires its outputs 1.6 ns before the next tx_clk edge at its pin.
# The clock reaches the lane's registers up to 380 ps after that pin (170 ps
# at the top, 210 ps here), and the top adds up to 50 ps of buffer and wire,
# so the lane must have its outputs out 1600 + 380 + 50 = 2030 ps before the
# next edge at its registers. Outputs may change at the clock edge.
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_ctrl[*]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 2030 $phy_outputs
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 $phy_outputs

# core port towards the lane agent
# The lane agent sits directly under the lane, so a core_clk cycle is split
# at the south pins: the agent has core_budget (400 ps at 1,200 MHz, 369 ps
# at 1,300 MHz) from its registers to a lane input and from a lane output to
# its registers, which leaves the lane about as much on each side. The hold
# side allows 30 ps of skew between the agent's registers and the lane's.
set core_inputs [get_ports {rxq_ready txq_data[*] txq_valid rx_credit_count[*]
  tx_complete_count[*] tx_pending_count[*] close_ack cfg_enable cfg_credit_timeout[*]}]
set core_outputs [get_ports {rxq_data[*] rxq_valid txq_ready sts_crc_errors[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_budget $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $core_budget $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min -30 $core_outputs

# scan chain ends
# The chain inputs only reach scan flops, whose scan_en is low here, so they
# get the core port budget. Nothing samples the chain outputs outside shift:
# they are bounded like an asynchronous output, within one core cycle of the
# last flop of each chain.
set_input_delay {*}[at_mean_arrival core_clk] -max $core_budget [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]
set_max_delay $core_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# chain inputs into chain heads on rx_clk and tx_clk
# A chain that starts on a lane clock's register has a setup check from
# scan_in through the scan input even with scan_en low. At 1,200 MHz the
# timer finds the common period of core_clk and the lane clocks. A grade
# without one (core_common_period 0) would take the nearest edges in reach,
# a fraction of a core cycle apart, so it bounds these paths by one lane
# clock period, as the top does for its chain inputs.
if {!$core_common_period} {
  # the chain heads on rx_clk and tx_clk, one lane clock period after scan_in
  set_max_delay 3333 -ignore_clock_latency -from [get_ports {scan_in[*]}]
}

# resets
# Each reset asserts asynchronously at the synchronizers of its domain. The
# bound keeps the assertion inside one cycle of the fastest clock, so every
# synchronizer of a domain takes it on the same edge.
set reset_inputs [get_ports {core_rst_n tx_rst_n rx_rst_n}]
set_max_delay $core_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# tx_clk to core_clk: receive word FIFO and the CRC error count
# The write pointer and the CRC error count cross as Gray codes, and the
# FIFO storage is read only after its pointer has crossed. One core cycle
# keeps the bits of each code, and the words behind it, within one sample.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# core_clk to tx_clk: transmit word FIFO, the three counts and close_ack
# These change at most once a core cycle, so their Gray bits must land
# within one core cycle of each other.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# rx_clk to tx_clk: elastic buffer
# Its write pointer crosses as a Gray code and changes once an rx_clk cycle.
set_max_delay 3333 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]

# tx_clk to rx_clk: elastic buffer read pointer and reset handshake
set_max_delay 3333 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk]
