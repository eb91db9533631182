# Top, functional mode

source /opt/signoff/sdc.tcl

# speed grade: core_period, core_bound and core_budget
source constraints/ssa_grade.tcl

# core_clk
# Its period is the speed grade's: see constraints/ssa_grade.tcl.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# tx_clk
create_clock -name tx_clk -period 3333 [get_ports tx_clk]
set_clock_uncertainty -setup 100 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# rx_clk_<k>, one for each lane
set rx_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk_$lane -period 3333 [get_ports rx_clk_$lane]
  lappend rx_clocks rx_clk_$lane
}
set_clock_uncertainty -setup 100 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk_*]

# dut_clk
create_clock -name dut_clk -period 5000 [get_ports dut_clk]
set_clock_uncertainty -setup 150 [get_clocks dut_clk]
set_clock_uncertainty -hold 8 [get_clocks dut_clk]

# All functional clocks are asynchronous. -allow_paths keeps the paths
# between them timed, so that each crossing below has its own bound and a
# crossing that has none shows up as a failing path.
set_clock_groups -asynchronous -allow_paths -group core_clk -group tx_clk -group dut_clk \
  -group rx_clk_0 -group rx_clk_1 -group rx_clk_2 -group rx_clk_3 \
  -group rx_clk_4 -group rx_clk_5 -group rx_clk_6 -group rx_clk_7

# functional mode
# test_mode low selects the functional clocks at every clock mux
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data at every scan flop
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs in shift only. Holding it at 0 here keeps its pins on the
# partitions, which time nothing in this mode, from standing as open ends.
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The kit gives the SRAMs a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# PHY ports
# Each lane's PHY words are timed against that lane's clock at its pin.
for {set lane 0} {$lane < 8} {incr lane} {
  set phy_inputs [get_ports "phy${lane}_rx_data[*] phy${lane}_rx_ctrl[*]"]
  set_input_delay -clock rx_clk_$lane -max 1500 $phy_inputs
  set_input_delay -clock rx_clk_$lane -min 200 $phy_inputs
}
set phy_outputs [get_ports {phy*_tx_data[*] phy*_tx_ctrl[*]}]
set_output_delay -clock tx_clk -max 1600 $phy_outputs
set_output_delay -clock tx_clk -min 0 $phy_outputs

# DUT port
set dut_inputs [get_ports {dut_in_data[*] dut_in_valid dut_out_ready}]
set dut_outputs [get_ports {dut_in_ready dut_out_data[*] dut_out_valid}]
set_input_delay -clock dut_clk -max 2500 $dut_inputs
set_input_delay -clock dut_clk -min 300 $dut_inputs
set_output_delay -clock dut_clk -max 2500 $dut_outputs
set_output_delay -clock dut_clk -min 0 $dut_outputs

# scan chain ends
# Scan ports are budgeted in shift only. The chain inputs get a core port
# budget here so that they stay constrained and hold-checked, but nothing
# captures them while scan_en is low, so their setup is bounded only by one
# lane clock period: the hold cells that shift needs on them would fail a
# core cycle, and the bound also covers the partitions' chain heads on tx_clk
# and rx_clk_k, which a false path would leave as an unbounded crossing.
# Nothing samples the chain outputs outside shift: they are bounded like an
# asynchronous output, within one core cycle of the last flop of each chain.
set_input_delay {*}[at_mean_arrival core_clk] -max $core_budget [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]
set_max_delay 3333 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets
# Each reset asserts asynchronously at the synchronizers of its domain. The
# bound keeps the assertion inside one cycle of the fastest clock, so every
# synchronizer of a domain takes it on the same edge.
set reset_inputs [get_ports {core_rst_n tx_rst_n rx_rst_n_* dut_rst_n}]
set_max_delay $core_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# partition resets
# The partitions take their resets asynchronously and synchronize them
# inside, so their reset pins get the same bound as the top's ports.
set partitions [get_cells -filter "ref_name == ssa_lane" *]
set partition_resets [get_pins -of_objects $partitions -filter "direction == input && name =~ *_rst_n"]
set_max_delay $core_bound -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets

# core_clk to tx_clk: configuration into the partitions
# cfg_enable and cfg_credit_timeout enter each partition's tx_clk
# synchronizer. They change at most once a core cycle, so their bits must
# land within one core cycle of each other.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# dut_clk to core_clk: ingress FIFO and the reset handshake
# The write pointer crosses as a Gray code and the storage is read only after
# it has crossed. One core cycle keeps the bits of the code, and the words
# behind it, within one sample.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks dut_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dut_clk] -to [get_clocks core_clk]

# core_clk to dut_clk: egress FIFO and the reset handshake
# The write pointer changes at most once a core cycle, so its Gray bits must
# land within one core cycle of each other.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dut_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dut_clk]
